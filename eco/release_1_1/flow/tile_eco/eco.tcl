# ----------------------------------------------------------------------------
# eco.tcl                FAILED_FRAMES register on the routed tile
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TILE_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

package require json

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------ parasitics
# Extraction rewrites every wire of the session's database, so it runs in a
# side session on the routed start, and this one only reads the SPEF. The
# new nets go untimed by wire until the sign-off extracts the result.
proc side_extraction {db_file spef} {
    exec env ECO_EXTRACT_DB=$db_file ECO_EXTRACT_SPEF=$spef \
        openroad -no_splash -no_init -exit -threads 1 $::env(TILE_ECO_SHARED)/eco_extract.tcl \
        >@ stdout 2>@ stderr
}

proc slack_summary {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
            utl::info FLW 1401 [format "%-9s %-5s %-4s wns %7.1f ps  tns %9.1f ps" \
                $label $corner $check $wns $tns]
        }
    }
}

file mkdir $results/5_eco_before
side_extraction $results/5_route.odb $results/5_eco_before/extracted.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_eco_before/extracted.spef
}
slack_summary before

# ------------------------------------------------------------------ start state
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set ::before {}
set released_flops {}
foreach inst [$block getInsts] {
    dict set ::before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        lappend released_flops $inst
    }
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [pin_list $net]
    }
}
utl::info FLW 1402 "[dict size $::before] cells, [llength $released_flops] scan flops,\
    [dict size $pins_before] signal nets at the start"

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------ geometry
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst point} {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ released nets
# A new load joins the copy of a released signal nearest to it, found by
# following the buffers that repair and hold fixing put on the net.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

proc buffered_copies {root} {
    set copies [list $root]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend copies [$output getNet]
            }
        }
    }
    return $copies
}

proc nearest_copy {root point} {
    set best $root
    set best_distance inf
    foreach net [buffered_copies $root] {
        set from [driver_point $net]
        if {$from eq ""} {
            continue
        }
        set d [distance $from $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

proc port_net {name point} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 1403 "no port $name in the routed tile"
    }
    # The port's own net feeds only its input buffer.
    set port [$bterm getNet]
    foreach iterm [$port getITerms] {
        if {[$iterm isInputSignal]} {
            return [nearest_copy [[[$iterm getInst] findITerm Y] getNet] $point]
        }
    }
    utl::error FLW 1404 "port $name drives no buffer"
}

proc register_net {name pin point} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1405 "no register $name in the routed tile"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1406 "$name/$pin has no net in the routed tile"
    }
    return [nearest_copy $net $point]
}

# ------------------------------------------------------------------ patch
set stream [open $::env(TILE_ECO_PATCH)]
set patch  [json::json2dict [read $stream]]
close $stream

set ::new_nets {}
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
}

set ::added {}
proc add_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1407 "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1408 "cell $name exists already"
    }
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1409 "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

# Released registers whose names share the longest start with a new
# register's name (its word, or at least its unit) mark where it goes.
proc family_point {name} {
    set best 0
    set points {}
    foreach inst $::released_flops {
        set other [$inst getName]
        set length 0
        set limit [expr {min([string length $name], [string length $other])}]
        while {$length < $limit && [string index $name $length] eq [string index $other $length]} {
            incr length
        }
        if {$length > $best} {
            set best $length
            set points {}
        }
        if {$length == $best} {
            lappend points [centre $inst]
        }
    }
    return [mean_point $points]
}

# New registers first, each at its family, then the gates between them.
set registers {}
foreach register [dict get $patch registers] {
    set name [dict get $register name]
    set inst [add_cell [dict get $register master] $name]
    place_at $inst [family_point $name]
    dict set registers $name [dict merge $register [dict create inst $inst]]
}

set gates {}
set anchor [mean_point [lmap inst $::added {centre $inst}]]
foreach gate [dict get $patch gates] {
    set inst [add_cell [dict get $gate master] [dict get $gate name]]
    place_at $inst $anchor
    dict set gates [dict get $gate name] [dict merge $gate [dict create inst $inst]]
}

# Each gate moves to the mean of the new cells it shares a net with, a few
# times over, so a cone settles between the registers that it joins.
set net_cells {}
dict for {name register} $registers {
    foreach key {d qn} {
        set ref [dict get $register $key]
        if {$key eq "qn" && $ref ne "null"} {
            dict lappend net_cells $ref [dict get $register inst]
        } elseif {$key eq "d" && [lindex $ref 0] eq "new"} {
            dict lappend net_cells [lindex $ref 1] [dict get $register inst]
        }
    }
}
dict for {name gate} $gates {
    dict for {pin ref} [dict get $gate pins] {
        if {[lindex $ref 0] eq "new"} {
            dict lappend net_cells [lindex $ref 1] [dict get $gate inst]
        }
    }
}
for {set round 0} {$round < 12} {incr round} {
    dict for {name gate} $gates {
        set inst [dict get $gate inst]
        set points {}
        dict for {pin ref} [dict get $gate pins] {
            if {[lindex $ref 0] ne "new"} {
                continue
            }
            foreach other [dict get $net_cells [lindex $ref 1]] {
                if {$other ne $inst} {
                    lappend points [centre $other]
                }
            }
        }
        if {[llength $points] > 0} {
            place_at $inst [mean_point $points]
        }
    }
}

# ------------------------------------------------------------------ connections
set ::constants {}
proc reference_net {ref point} {
    switch -- [lindex $ref 0] {
        new      { return [new_net [lindex $ref 1]] }
        port     { return [port_net [lindex $ref 1] $point] }
        register { return [register_net [lindex $ref 1] [lindex $ref 2] $point] }
        const {
            set value [lindex $ref 1]
            if {![dict exists $::constants $value]} {
                set tie [add_cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] eco_tie_$value]
                place_at $tie $point
                set net [new_net eco_tie_net_$value]
                connect $tie [expr {$value ? "H" : "L"}] $net
                dict set ::constants $value $net
            }
            return [dict get $::constants $value]
        }
    }
    utl::error FLW 1410 "unknown reference $ref"
}

dict for {name gate} $gates {
    set inst [dict get $gate inst]
    dict for {pin ref} [dict get $gate pins] {
        connect $inst $pin [reference_net $ref [centre $inst]]
    }
}

# ------------------------------------------------------------------ clocks
# A new register hangs on a leaf of its own clock: the nets below the
# synthesized clock net through buffers and inverter pairs that already
# clock registers. Each leaf takes at most eight new sinks.
proc clock_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINVDC|INV)} $master]} {
                set odd [expr {[string match INV* $master] || [string match CKINV* $master]}]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$parity ^ $odd}]]
                }
            } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0 && $parity == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaf_cache {}
set leaf_load  {}
dict for {name register} $registers {
    set inst  [dict get $register inst]
    set clock [dict get $register clock]
    if {![dict exists $leaf_cache $clock]} {
        set root [$block findNet $clock]
        if {$root eq "NULL"} {
            utl::error FLW 1411 "no clock net $clock in the routed tile"
        }
        set leaves [clock_leaves $root]
        if {[llength $leaves] == 0} {
            utl::error FLW 1412 "clock net $clock has no leaf that clocks registers"
        }
        dict set leaf_cache $clock $leaves
    }
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaf_cache $clock] {
        set leaf_name [$leaf getName]
        if {[dict exists $leaf_load $leaf_name] && [dict get $leaf_load $leaf_name] >= 8} {
            continue
        }
        set d [distance [driver_point $leaf] [centre $inst]]
        if {$d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 1413 "no leaf of $clock has room for $name"
    }
    connect $inst CLK $best
    dict incr leaf_load [$best getName]
}
dict for {leaf count} $leaf_load {
    utl::info FLW 1414 "clock leaf $leaf takes $count new registers"
}

# ------------------------------------------------------------------ registers
# Scan enable comes from the nearest released scan flop.
proc nearest_flop {point candidates} {
    set best ""
    set best_distance inf
    foreach inst $candidates {
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

dict for {name register} $registers {
    set inst  [dict get $register inst]
    set point [centre $inst]
    connect $inst D [reference_net [dict get $register d] $point]
    set qn [dict get $register qn]
    if {$qn eq "null"} {
        set qn eco_qn_[llength [dict keys $::new_nets]]
        dict set registers $name qn $qn
    }
    connect $inst QN [new_net $qn]
    set neighbour [nearest_flop $point $released_flops]
    connect $inst SE [[$neighbour findITerm SE] getNet]
}

# ------------------------------------------------------------------ splices
# The read mux, the ERROR decode and the write flag of release 1.0 stay in
# place. FAILED_FRAMES enters ahead of each ahb_rdata output buffer, and
# address 0x020 is taken out of the ERROR decode at the D pins of the two
# registers that it feeds. The equivalence check against the patched
# synthesis proves the result.
proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 1415 "the patch has no register $name"
    }
    return [dict get $::registers $name inst]
}

# Cells and nets of a splice share a stem, and a Verilog netlist can't
# give one name to both.
proc splice_cell {master name point pins} {
    set inst [add_cell $master [string map {eco_splice_ eco_splice_cell_} $name]]
    place_at $inst $point
    dict for {pin net} $pins {
        connect $inst $pin $net
    }
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# Move one input pin onto a new net, and return the net it had.
proc take_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# The select and its complement each drive 32 mux inputs spread over the
# register block, and repair sees no wire on new nets. With one INVx1 the
# routed select slewed 392 ps at SS (limit 320 ps), so both come from INVx4.
set high_index [register_inst {u_regs.high_index_q$_SDFFE_PN0P_}]
set select_net [new_net eco_splice_select]
splice_cell INVx4_ASAP7_75t_R eco_splice_select [centre $high_index] \
    [dict create A [[$high_index findITerm QN] getNet] Y $select_net]
set high_qn [new_net eco_splice_select_low]
splice_cell INVx4_ASAP7_75t_R eco_splice_select_low [centre $high_index] \
    [dict create A $select_net Y $high_qn]

for {set bit 0} {$bit < 32} {incr bit} {
    set port [$block findBTerm "ahb_rdata\[$bit\]"]
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 1416 "ahb_rdata\[$bit\] has no output buffer"
    }
    set copy [register_inst "u_regs.u_cdc_status.snapshot_out\\\[[expr {154 + $bit}]\\\]\$_SDFF_PN0_"]
    set point [driver_point [[$buffer findITerm A] getNet]]
    set value [new_net eco_splice_value_$bit]
    splice_cell INVx1_ASAP7_75t_R eco_splice_value_$bit $point \
        [dict create A [[$copy findITerm QN] getNet] Y $value]
    set read [new_net eco_splice_read_$bit]
    set old [take_pin $buffer A $read]
    splice_cell AO22x1_ASAP7_75t_R eco_splice_read_$bit $point \
        [dict create A1 $select_net A2 $value B1 $high_qn B2 $old Y $read]
}

# Address 0x020 with a word size: none of the other address and size bits
# set, ahb_addr[5] and ahb_size[1] set.
set error_first   [$block findInst {u_regs.error_first_q$_SDFF_PN0_}]
set write_pending [$block findInst {u_regs.write_pending_q$_SDFFE_PN0P_}]
if {$error_first eq "NULL" || $write_pending eq "NULL"} {
    utl::error FLW 1417 "no error_first_q or write_pending_q in the routed tile"
}
set decode_point [mean_point [list [centre $error_first] [centre $write_pending]]]
proc port_at {name} {
    return [port_net $name $::decode_point]
}

set address_5_low [new_net eco_splice_address_5_low]
splice_cell INVx1_ASAP7_75t_R eco_splice_address_5_low $decode_point \
    [dict create A [port_at {ahb_addr[5]}] Y $address_5_low]
set size_1_low [new_net eco_splice_size_1_low]
splice_cell INVx1_ASAP7_75t_R eco_splice_size_1_low $decode_point \
    [dict create A [port_at {ahb_size[1]}] Y $size_1_low]

set other_high {}
foreach {group inputs} [list \
        upper  [list [port_at {ahb_addr[11]}] [port_at {ahb_addr[10]}] [port_at {ahb_addr[9]}] \
                     [port_at {ahb_addr[8]}] [port_at {ahb_addr[7]}]] \
        middle [list [port_at {ahb_addr[6]}] $address_5_low [port_at {ahb_addr[4]}] \
                     [port_at {ahb_addr[3]}] [port_at {ahb_addr[2]}]] \
        lower  [list [port_at {ahb_addr[1]}] [port_at {ahb_addr[0]}] [port_at {ahb_size[2]}] \
                     $size_1_low [port_at {ahb_size[0]}]]] {
    set net [new_net eco_splice_miss_$group]
    set pins [dict create Y $net]
    foreach pin {A B C D E} input $inputs {
        dict set pins $pin $input
    }
    splice_cell OR5x1_ASAP7_75t_R eco_splice_miss_$group $decode_point $pins
    lappend other_high $net
}
set no_hit [new_net eco_splice_no_hit]
splice_cell OR3x1_ASAP7_75t_R eco_splice_no_hit $decode_point \
    [dict create A [lindex $other_high 0] B [lindex $other_high 1] C [lindex $other_high 2] Y $no_hit]
set hit [new_net eco_splice_hit]
splice_cell INVx1_ASAP7_75t_R eco_splice_hit $decode_point [dict create A $no_hit Y $hit]

# error_first_q: the released next state, cleared on a hit
set error_next [new_net eco_splice_error_next]
set error_old  [take_pin $error_first D $error_next]
splice_cell AND2x2_ASAP7_75t_R eco_splice_error_next [centre $error_first] \
    [dict create A $error_old B $no_hit Y $error_next]

# write_pending_q: the released next state, or a write accepted at 0x020
set accepted [new_net eco_splice_accepted]
splice_cell AND5x1_ASAP7_75t_R eco_splice_accepted $decode_point \
    [dict create A [port_at hresetn] B [port_at ahb_ready] C [port_at ahb_sel] \
                 D [port_at {ahb_trans[1]}] E [port_at ahb_write] Y $accepted]
set accepted_hit [new_net eco_splice_accepted_hit]
splice_cell AND2x2_ASAP7_75t_R eco_splice_accepted_hit $decode_point \
    [dict create A $accepted B $hit Y $accepted_hit]
set pending_next [new_net eco_splice_pending_next]
set pending_old  [take_pin $write_pending D $pending_next]
splice_cell OR2x2_ASAP7_75t_R eco_splice_pending_next [centre $write_pending] \
    [dict create A $pending_old B $accepted_hit Y $pending_next]

utl::info FLW 1418 "[llength $::added] cells added by the patch and its splices"

# ------------------------------------------------------------------ legalize
# Only new cells may move. Every released cell is held in place, and the
# new ones go to the free sites nearest their targets.
# A new cell keeps a site clear on either side, because one that abutted a
# released flop took the last access point of its D pin, and the router
# stopped on it (DRT-1231, run T10).
proc legalize {} {
    set held {}
    set free {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend free [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $free] -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize

# ------------------------------------------------------------------ scan
# Each clock's new registers join the chain ahead of the nearest released
# flop below the same clock net, in nearest-neighbour order. A link between
# two stages of a synchronizer is never split, because the first stage must
# feed the second and nothing else.
proc in_synchronizer {inst} {
    return [regexp {_sync\.} [$inst getName]]
}

proc link_driver {inst} {
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set by_clock {}
dict for {name register} $registers {
    dict lappend by_clock [dict get $register clock] [dict get $register inst]
}
dict for {clock insts} $by_clock {
    set below {}
    foreach leaf [dict get $leaf_cache $clock] {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::before [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
                continue
            }
            set driver [link_driver $inst]
            if {[in_synchronizer $inst] || ($driver ne "" && [in_synchronizer $driver])} {
                continue
            }
            lappend below $inst
        }
    }
    if {[llength $below] == 0} {
        utl::error FLW 1423 "no released scan flop on $clock can take the new registers"
    }
    set next [nearest_flop [mean_point [lmap inst $insts {centre $inst}]] $below]
    set link [[$next findITerm SI] getNet]
    set point [driver_point $link]
    # Registers of one leaf follow each other, so a scan link rarely spans
    # two leaves and needs no hold buffer for their skew.
    set order {}
    while {[llength $insts] > 0} {
        set leaf [[[nearest_flop $point $insts] findITerm CLK] getNet]
        set group [lmap inst $insts {expr {[[$inst findITerm CLK] getNet] eq $leaf ? $inst : [continue]}}]
        while {[llength $group] > 0} {
            set inst [nearest_flop $point $group]
            lappend order $inst
            set group [lsearch -all -inline -not -exact $group $inst]
            set insts [lsearch -all -inline -not -exact $insts $inst]
            set point [centre $inst]
        }
    }
    foreach inst $order {
        connect $inst SI $link
        set link [[$inst findITerm QN] getNet]
    }
    take_pin $next SI $link
    utl::info FLW 1419 "[llength $order] new registers on $clock join the chain ahead of [$next getName]"
}

# ------------------------------------------------------------------ repair
# Nets that the patch left alone are not touched, so repair works only on
# the new logic and the nets it joins. Released cells keep their size, and
# are freed only for hold repair, which adds buffers ahead of their pins
# (a new scan link ends on a released flop's SI).
proc hold_released_cells {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_list $net]} {
        $net setDoNotTouch 1
    }
}
slack_summary patched
hold_released_cells 1
repair_design
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -skip_buffer_removal
hold_released_cells 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
slack_summary repaired
legalize
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------ changed nets
proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
        return 0
    }
    lassign [dict get $::before $name] master location orient
    return [expr {$master eq [[$inst getMaster] getName]
                  && $location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
}

set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![unchanged $inst]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 1420 "[llength $moved] released cells moved or changed: [lrange $moved 0 9]"
}

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
        dict set touched $name 1
    }
}

# ------------------------------------------------------------------ route
# The whole top level is routed again from the incremental global route's
# guides, with the placement left as it is. Routing the changed nets alone
# around held metal left corner-spacing markers that the router does not
# see (69 on changed nets on run T10, 71 after three repair rounds), and
# an incremental route over the existing wires stopped on released flops
# whose pins had no access point left (DRT-1231, twice).
utl::info FLW 1421 "[dict size $touched] nets changed by the ECO"
global_route -end_incremental

set rewired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
utl::info FLW 1422 "$rewired routed nets lose their wires and keep their guides"

write_db $results/5_eco_placed.odb
exec env ECO_ROUTE_IN=$results/5_eco_placed.odb ECO_ROUTE_OUT=$results/5_eco.odb \
    ECO_ROUTE_DRC=$::env(REPORTS_DIR)/5_eco_drc.rpt \
    openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [file normalize [info script]]] route.tcl] >@ stdout 2>@ stderr
orfs_write_sdc $results/5_eco.sdc
