# ----------------------------------------------------------------------------
# scan_restitch.tcl      Reorder scan chains by clock leaf after the tree
# ----------------------------------------------------------------------------

# Chains are first stitched by location, before the tree exists, so a chain
# steps between leaves at almost every flop and each step is a hold path
# across two branches of the tree. Once the tree is built each chain keeps
# its flops and ends, and is reordered so that the flops of one leaf follow
# each other. Only a step from one leaf to the next then crosses branches.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc restitch_driver {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The sink of a scan step below a net, through any buffers that repair has
# put in: the SI pin of the next flop, or the input of the scan-out buffer
proc restitch_sink {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match "scan_out_buffer_*" [$inst getName]]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return "NULL"
}

# Buffers left without a load, from their output back towards the root.
# They are removed through the resizer, which keeps its own list of driver
# vertices. Destroyed in odb alone, they left stale entries in that list,
# and the tile's next repair_design ended on signal 11. The resizer stops
# on the rewired nets (EST-0104) unless their parasitics are estimated
# again first.
proc restitch_prune {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set next [[$driver findITerm A] getNet]
        set name [$driver getName]
        estimate_parasitics -placement
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 1430 "the resizer kept the unloaded scan buffer $name"
        }
        set net $next
        incr ::restitch_pruned
    }
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy nearest-neighbour order of items {key x y}, from a point
proc restitch_tour {items from} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [restitch_distance [lrange $item 1 2] $from]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set from [lrange $item 1 2]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Leaf steps of a chain: how often neighbouring flops hang on different
# clock nets
proc restitch_steps {flops} {
    set steps 0
    set last ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $leaf ne $last} {
            incr steps
        }
        set last $leaf
    }
    return $steps
}

set ::restitch_pruned 0
set chains 0
set steps_before 0
set steps_after 0
while {1} {
    set head [$block findNet "scan_chain_${chains}_head"]
    if {$head eq "NULL"} {
        break
    }

    # Walk the chain from its head net to the scan-out buffer
    set flops {}
    set sinks {}
    set net $head
    while {1} {
        set sink [restitch_sink $net]
        if {$sink eq "NULL"} {
            utl::error FLW 953 "scan chain $chains breaks below net [$net getName]"
        }
        lappend sinks $sink
        set inst [$sink getInst]
        if {[string match "scan_out_buffer_*" [$inst getName]]} {
            break
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            utl::error FLW 951 "scan chain $chains reaches [$inst getName], which is no scan flop"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > 100000} {
            utl::error FLW 952 "scan chain $chains breaks after [$inst getName]"
        }
    }
    set tail_iterm [lindex $sinks end]
    if {[llength $flops] == 0} {
        utl::error FLW 954 "scan chain $chains holds no scan flop"
    }
    incr steps_before [restitch_steps $flops]

    # Group by clock net, then order the groups and the flops in each
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set group_items {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [restitch_centre $inst] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set count [llength $members]
        lappend group_items [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
    }
    # The leaf nearest the scan-out buffer goes last, and its flops are
    # toured back from the buffer, so the chain ends beside its port. A
    # last flop far from the port lengthens the block's clock-to-output.
    set from [restitch_centre [restitch_driver $head]]
    set tail_at [restitch_centre [$tail_iterm getInst]]
    set last_leaf [lindex [restitch_tour $group_items $tail_at] 0]
    set leaves {}
    foreach leaf [restitch_tour [lsearch -all -inline -not -exact -index 0 $group_items $last_leaf] $from] {
        lappend leaves $leaf
    }
    lappend leaves $last_leaf
    set order {}
    foreach leaf $leaves {
        set items {}
        foreach inst [dict get $groups $leaf] {
            lappend items [list $inst {*}[restitch_centre $inst]]
        }
        if {$leaf eq $last_leaf} {
            set part [lreverse [restitch_tour $items $tail_at]]
        } else {
            set part [restitch_tour $items $from]
        }
        set from [restitch_centre [lindex $part end]]
        lappend order {*}$part
    }
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 958 "scan chain $chains: [llength $order] flops reordered of [llength $flops]"
    }

    # Rewire, then drop repair buffers that served only a scan step. The
    # old nets are found again by name, since pruning destroys nets, and the
    # head net keeps its port buffer because it drives the new first flop.
    set old_nets {}
    foreach sink $sinks {
        lappend old_nets [[$sink getNet] getName]
        $sink disconnect
    }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tail_iterm connect $net
    foreach name $old_nets {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
            restitch_prune $old
        }
    }

    # Walk the new chain again from its head
    set net [$block findNet "scan_chain_${chains}_head"]
    if {$net eq "NULL" || [restitch_driver $net] eq "NULL"} {
        utl::error FLW 959 "scan chain $chains lost its head net or its port buffer"
    }
    foreach inst $order {
        set sink [restitch_sink $net]
        if {$sink eq "NULL" || [$sink getInst] ne $inst} {
            utl::error FLW 959 "scan chain $chains does not reach [$inst getName] in order after reordering"
        }
        set net [[$inst findITerm QN] getNet]
    }
    set sink [restitch_sink $net]
    if {$sink eq "NULL" || ![string match "scan_out_buffer_*" [[$sink getInst] getName]]} {
        utl::error FLW 959 "scan chain $chains does not end on its scan-out buffer after reordering"
    }

    set after [restitch_steps $order]
    incr steps_after $after
    utl::info FLW 955 [format "scan chain %d: %d flops on %d clock nets, %d leaf steps after reordering" \
        $chains [llength $order] [dict size $groups] $after]
    incr chains
}
if {$chains == 0} {
    utl::error FLW 956 "no scan chain found to reorder"
}
utl::info FLW 957 "scan chains reordered: $chains chains, leaf steps $steps_before before, $steps_after after, $::restitch_pruned buffers removed"
