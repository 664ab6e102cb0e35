# ----------------------------------------------------------------------------
# clock_taps.tcl         Hang clock gates and SRAMs on the register tree
# ----------------------------------------------------------------------------

# The tree builder puts every clock gate and SRAM clock pin on a tree of its
# own, apart from the registers, and pads both trees with delay buffers to
# the same latency. A register behind a gate and an ungated register then
# share nothing but the clock port, so every path between them carries the
# full on-chip variation of both trees at hold. Here the padding ahead of
# the register tree is removed, and each gate (and each SRAM's last clock
# buffer) is moved onto the register tree net whose arrival, plus the
# branch below it, comes nearest the mean register arrival. The cells of
# the other tree that are left without a load are then removed.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set ::root_net [[$block findBTerm $clock_port] getNet]

set_propagated_clock [all_clocks]

# Late arrivals are those of the slow corner. An SRAM clock is aimed
# TAP_SRAM_LEAD ahead of the registers, since the macros' own 50 ps hold
# time on their data inputs is larger than any register's.
set sram_lead [expr {[info exists ::env(TAP_SRAM_LEAD)] ? $::env(TAP_SRAM_LEAD) : 40.0}]
set rounds    6

proc tap_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tap_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tap_arrival {iterm} {
    return [get_property [get_pins [tap_name $iterm]] arrival_max_rise]
}

proc tap_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tap_is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc tap_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# ------------------------------------------------------------------ register trunk
set ::regs_net [$block findNet "[$::root_net getName]_regs"]
if {$::regs_net eq "NULL"} {
    utl::error FLW 1420 "no register tree net [$::root_net getName]_regs"
}
set ::regs_root [[tap_driver $::regs_net] getInst]
set pads 0
set net [[$::regs_root findITerm A] getNet]
while {$net ne $::root_net} {
    set driver [tap_driver $net]
    if {$driver eq "" || ![tap_is_buffer [$driver getInst]]} {
        utl::error FLW 1421 "register tree root [$::regs_root getName] is not reached from the clock port through buffers"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr pads
}
set input [$::regs_root findITerm A]
$input disconnect
$input connect $::root_net
utl::info FLW 1422 "register tree root [$::regs_root getName] moved to the clock port, $pads pad buffers bypassed"

# ------------------------------------------------------------------ tree walk
# Register tree nets that drive buffers, and the registers of each gate
proc tap_walk {} {
    set ::tap_nets {}
    set ::tap_leaves {}
    set queue [list $::regs_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tap_is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                    incr buffers
                }
            }
        }
        if {$buffers} {
            lappend ::tap_nets $net
        } else {
            lappend ::tap_leaves $net
        }
    }
}

# Mean late arrival at the registers below an output pin, through buffers
# and gates
proc tap_below {iterm} {
    set sum 0.0
    set count 0
    set queue [list [$iterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[tap_is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[tap_is_gate $inst]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                set sum [expr {$sum + [tap_arrival $load]}]
                incr count
            }
        }
    }
    return [list $sum $count $seen]
}

# ------------------------------------------------------------------ movers
# Every gate, and the last clock buffer of every SRAM, that is not yet on
# the register tree
set movers {}
foreach inst [$block getInsts] {
    if {[tap_is_gate $inst]} {
        lappend movers [list $inst CLK GCLK 0.0]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            set driver [[tap_driver $net] getInst]
            lappend movers [list $driver A Y $sram_lead]
        }
    }
}

# ------------------------------------------------------------------ tap buffers
# Each mover gets its own buffer, placed beside the register tree net that
# feeds it, so that the long wire to the mover hangs on that buffer and
# not on the tree. The buffer's delay and its wire are first taken as
# 15 ps plus 0.4 ps per um, then as measured.
set tap_cell BUFx4f_ASAP7_75t_L
set index 0
foreach mover $movers {
    lassign $mover inst in_term
    set input [$inst findITerm $in_term]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "clock_tap_$index"]
    set net [odb::dbNet_create $block "clock_tap_${index}_net"]
    $net setSigType CLOCK
    set old [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $old
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set tap_of [$inst getName] $buffer
    incr index
}

proc tap_nearest {points x y} {
    set best 1e18
    set at [list $x $y]
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set at $point
        }
    }
    return $at
}

# ------------------------------------------------------------------ rounds
set kept {}
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    tap_walk

    set sum 0.0
    set count 0
    foreach net $::tap_leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set sum [expr {$sum + [tap_arrival $iterm]}]
                incr count
            }
        }
    }
    set target [expr {$sum / $count}]

    # Each point of a tap net carries its own arrival. Tap buffers are no
    # taps themselves, and neither is the port's net, which the port's weak
    # driver would slow for every register.
    set taps {}
    foreach net $::tap_nets {
        if {[string match clock_tap_* [$net getName]]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            if {[string match clock_tap_* [[$iterm getInst] getName]]} {
                continue
            }
            if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
                lappend points [list {*}[tap_centre $iterm] [tap_arrival $iterm]]
            }
        }
        lappend taps [list $net $points]
    }

    set changes 0
    set worst 0.0
    foreach mover $movers {
        lassign $mover inst in_term out_term lead
        set input  [$inst findITerm $in_term]
        set buffer [dict get $tap_of [$inst getName]]
        lassign [tap_below [$inst findITerm $out_term]] below_sum below_count below_nets
        if {$below_count == 0} {
            continue
        }
        set offset [expr {$below_sum / $below_count - $target + $lead}]
        set worst  [expr {max($worst, abs($offset))}]
        set score  [expr {$offset > 0 ? 2.0 * $offset : -$offset}]
        set name   [$inst getName]
        if {![dict exists $kept $name] || $score < [lindex [dict get $kept $name] 0]} {
            dict set kept $name [list $score [[$buffer findITerm A] getNet] [$buffer getLocation]]
        }
        if {$round > 1 && abs($offset) <= 8.0} {
            continue
        }

        # What the buffer and its wire add, as now measured
        lassign [tap_centre $input] x y
        lassign [tap_centre [$buffer findITerm A]] bx by
        set span [expr {double(abs($bx - $x) + abs($by - $y)) / $::dbu}]
        set stage [expr {$round == 1 ? 15.0 + 0.4 * $span : [tap_arrival $input] - [tap_arrival [$buffer findITerm A]]}]
        set wanted [expr {[tap_arrival [$buffer findITerm A]] - $offset}]
        if {$round == 1} {
            set wanted [expr {[tap_arrival $input] - $offset - $stage}]
        }

        # Late taps cost twice as much as early ones, since an early branch
        # can still be padded, and every um of new wire costs 0.1 ps.
        set best ""
        set best_cost 1e9
        set best_at {}
        foreach tap $taps {
            lassign $tap net points
            if {[dict exists $below_nets $net]} {
                continue
            }
            set at [tap_nearest $points $x $y]
            set arrival [lindex $at 2]
            set distance [expr {double(abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)) / $::dbu}]
            set error [expr {$arrival + 0.4 * ($distance - $span) - $wanted}]
            set cost [expr {($error > 0 ? 2.0 * $error : -$error) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_at $at
            }
        }
        set buffer_input [$buffer findITerm A]
        if {$best ne "" && $best ne [$buffer_input getNet]} {
            $buffer_input disconnect
            $buffer_input connect $best
            $buffer setLocation [lindex $best_at 0] [lindex $best_at 1]
            incr changes
        }
    }
    utl::info FLW 1423 [format "round %d: target %.1f ps, worst branch offset %.1f ps, %d taps changed" \
        $round $target $worst $changes]
    if {$changes == 0} {
        break
    }
}

# Taps move each other a little, so every mover ends on the tap that gave
# it the smallest offset in any round.
foreach mover $movers {
    set name [[lindex $mover 0] getName]
    if {![dict exists $kept $name]} {
        continue
    }
    lassign [dict get $kept $name] score net location
    set buffer [dict get $tap_of $name]
    set input  [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $buffer setLocation {*}$location
    }
}

# ------------------------------------------------------------------ prune
# Buffers of the old tree that drive nothing, from the leaves upwards
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![tap_is_buffer $inst]} {
            continue
        }
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            continue
        }
        # Dummy loads of the tree builder have no output net and go too
        set dummies {}
        set live 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_out [$load findITerm Y]
            if {$load_out ne "NULL" && [$load_out getNet] eq "NULL"} {
                lappend dummies $load
            } else {
                incr live
            }
        }
        if {$live == 0} {
            foreach load $dummies {
                odb::dbInst_destroy $load
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
utl::info FLW 1424 "[llength $movers] gates and SRAM clock buffers moved onto the register tree, $removed buffers removed"

foreach name {pads round rounds changes worst removed found movers taps target sum count sram_lead tap_of index kept
              clock_port tap_cell net input driver buffer old best best_cost best_at x y bx by span stage
              wanted offset score name below_sum below_count below_nets lead in_term out_term mover tap
              points at arrival distance error cost buffer_input location inst iterm load load_out dummies
              live out} {
    unset -nocomplain $name
}
estimate_parasitics -placement
