# ----------------------------------------------------------------------------
# scan_stitch.tcl        Stitch scan chains by placed location
# ----------------------------------------------------------------------------

# Chain k runs from SCAN_IN_PORTS k to SCAN_OUT_PORTS k through one band of
# the scan flops of its clock, bands counted from the north. SCAN_CHAIN_CLOCKS
# names the clock port of each chain and may be left out where one clock
# drives every scan flop. Inside a band the chain snakes west through the
# northern half and back east through the southern half, so both ends lie
# near the east edge.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set column [expr {round(4.32 * $dbu)}]
set buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

set in_ports  $::env(SCAN_IN_PORTS)
set out_ports $::env(SCAN_OUT_PORTS)
set chains    [llength $in_ports]
if {$chains == 0 || $chains != [llength $out_ports]} {
    utl::error FLW 930 "scan ports: [llength $in_ports] inputs against [llength $out_ports] outputs"
}

# ------------------------------------------------------------------ scan flops
# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set by_clock {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_root $inst]
        if {$clock eq {}} {
            utl::error FLW 934 "no clock port found behind [$inst getName]"
        }
        lassign [$inst getLocation] x y
        dict lappend by_clock $clock [list $inst $x $y]
    }
}

if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne {}} {
    set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} elseif {[dict size $by_clock] == 1} {
    set chain_clocks [lrepeat $chains [lindex [dict keys $by_clock] 0]]
} else {
    utl::error FLW 935 "scan flops on clocks [dict keys $by_clock]: name the clock of every chain in SCAN_CHAIN_CLOCKS"
}
if {[llength $chain_clocks] != $chains} {
    utl::error FLW 936 "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] clocks for $chains chains"
}
dict for {clock flops} $by_clock {
    if {$clock ni $chain_clocks} {
        utl::error FLW 937 "[llength $flops] scan flops on $clock have no chain"
    }
    dict set by_clock $clock [lreverse [lsort -integer -index 2 $flops]]
}
foreach clock $chain_clocks {
    if {![dict exists $by_clock $clock]} {
        utl::error FLW 938 "a chain on $clock finds no scan flop"
    }
}

# Serpentine through columns, alternating direction
proc snake {flops width westward} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
    }
    set order   {}
    set upward  0
    set indices [lsort -integer [dict keys $columns]]
    if {$westward} {
        set indices [lreverse $indices]
    }
    foreach index $indices {
        set sorted [lsort -integer -index 2 [dict get $columns $index]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# ------------------------------------------------------------------ port buffers
proc port_buffer {block master name bterm} {
    set inst  [odb::dbInst_create $block $master $name]
    set box   [$bterm getBBox]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    $inst setLocation [expr {[$box xMin] - $inset}] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# The RTL ties every scan output low. Drop the tie and anything that only
# fed the port.
proc release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set loads   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1} {
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {block inst} {
    set qn  [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# ------------------------------------------------------------------ chains
set ordered {}
for {set k 0} {$k < $chains} {incr k} {
    set clock   [lindex $chain_clocks $k]
    set flops   [dict get $by_clock $clock]
    set total   [llength $flops]
    set sharing [lsearch -all -exact $chain_clocks $clock]
    set rank    [lsearch -exact $sharing $k]
    set start   [expr {($total * $rank) / [llength $sharing]}]
    set end     [expr {($total * ($rank + 1)) / [llength $sharing]}]
    set band    [lrange $flops $start [expr {$end - 1}]]
    set count   [llength $band]

    set half  [expr {$count / 2}]
    set north [lrange $band 0 [expr {$half - 1}]]
    set south [lrange $band $half end]
    set chain [concat [snake $north $column 1] [snake $south $column 0]]

    set in_port  [$block findBTerm [lindex $in_ports $k]]
    set out_port [$block findBTerm [lindex $out_ports $k]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 932 "missing port [lindex $in_ports $k] or [lindex $out_ports $k]"
    }

    set in_buffer [port_buffer $block $buffer "scan_in_buffer_$k" $in_port]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block "scan_chain_${k}_head"]
    [$in_buffer findITerm Y] connect $net

    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
        lappend ordered $inst
    }

    release_port $out_port
    set out_buffer [port_buffer $block $buffer "scan_out_buffer_$k" $out_port]
    [$out_buffer findITerm A] connect $net
    set tail [odb::dbNet_create $block "scan_chain_${k}_tail"]
    [$out_buffer findITerm Y] connect $tail
    $out_port connect $tail

    # SDFH drives only QN, so every stage inverts.
    set polarity [expr {$count % 2 ? "inverted" : "true"}]
    utl::info FLW 933 [format "scan chain %d on %s: %s to %s, %d flops, scan_out %s" \
        $k $clock [lindex $in_ports $k] [lindex $out_ports $k] $count $polarity]
}

# ------------------------------------------------------------------ scan enable tree
# One net from the enable port to every scan flop is buffered poorly by the
# resizer and then misses the functional port budget. The enable therefore
# reaches the flops through a tree of buffers, each serving a run of
# neighbours along the chains: leaves of 16 flops, then branches of 8 until
# at most 4 remain on the port buffer. SCAN_TREE_BUFFERS names the branch and
# leaf cells, and without it the enable stays one net.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc drive {block master name insts pin} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[centre $insts]
    $buffer setPlacementStatus PLACED
    # A Verilog netlist cannot hold a net and an instance of one name
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# A buffer chain that no longer drives anything, from its last net back
proc prune {net root} {
    while {$net ne "NULL" && $net ne $root && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

if {[info exists ::env(SCAN_TREE_BUFFERS)] && $::env(SCAN_TREE_BUFFERS) ne {}} {
    lassign $::env(SCAN_TREE_BUFFERS) branch_name leaf_name
    set branch_master [$db findMaster $branch_name]
    set leaf_master   [$db findMaster $leaf_name]
    set group_size    16
    set root_fanout   4

    # The tree hangs from the port buffer, or from the port where there is none.
    set root [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set root [[$inst findITerm Y] getNet]
            break
        }
    }

    set old_nets {}
    foreach inst $ordered {
        dict set old_nets [[[$inst findITerm SE] getNet] getName] 1
    }

    set loads   $ordered
    set pin     SE
    set master  $leaf_master
    set level   0
    set buffers 0
    while {[llength $loads] > $root_fanout} {
        set drivers {}
        for {set i 0} {$i < [llength $loads]} {incr i $group_size} {
            set group [lrange $loads $i [expr {$i + $group_size - 1}]]
            lappend drivers [drive $block $master "scan_enable_${level}_[llength $drivers]" $group $pin]
        }
        incr buffers [llength $drivers]
        set loads      $drivers
        set pin        A
        set master     $branch_master
        set group_size 8
        incr level
    }
    foreach load $loads {
        [$load findITerm $pin] connect $root
    }
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            prune $net $root
        }
    }
    utl::info FLW 939 "scan enable: $buffers buffers in $level levels"
} else {
    utl::info FLW 939 "scan enable: one net to [llength $ordered] scan flops"
}

# ------------------------------------------------------------------ static test inputs
# test_mode is held by case analysis in every mode, so neither port
# buffering nor the resizer touches its net, and one net across the whole
# block breaks the slew limit. Each port in SCAN_STATIC_PORTS gets a port
# buffer and a leaf buffer for every group of at most four nearby loads.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve the group along its longer side until each part is small enough
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

if {[info exists ::env(SCAN_STATIC_PORTS)] && $::env(SCAN_STATIC_PORTS) ne {}} {
    lassign $::env(SCAN_TREE_BUFFERS) branch_name leaf_name
    set branch_master [$db findMaster $branch_name]
    set leaf_master   [$db findMaster $leaf_name]
    foreach port $::env(SCAN_STATIC_PORTS) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 960 "static test port $port not found"
        }
        set net   [$bterm getNet]
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [list $iterm {*}[pin_centre $iterm]]
            }
        }
        if {[llength $items] == 0} {
            utl::error FLW 961 "static test port $port drives nothing"
        }

        set root_buffer [port_buffer $block $branch_master "${port}_buffer" $bterm]
        set root [odb::dbNet_create $block "${port}_buffer_net"]
        foreach item $items {
            [lindex $item 0] disconnect
        }
        [$root_buffer findITerm A] connect $net
        [$root_buffer findITerm Y] connect $root

        set groups [split_groups $items 4]
        set index 0
        foreach group $groups {
            set name "${port}_leaf_$index"
            set leaf [odb::dbInst_create $block $leaf_master $name]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            $leaf setLocation $x $y
            $leaf setPlacementStatus PLACED
            set leaf_net [odb::dbNet_create $block "${name}_net"]
            [$leaf findITerm A] connect $root
            [$leaf findITerm Y] connect $leaf_net
            foreach item $group {
                [lindex $item 0] connect $leaf_net
            }
            incr index
        }
        utl::info FLW 962 "static test port $port: [llength $items] loads on $index leaf buffers"
    }
}
