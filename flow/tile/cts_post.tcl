# ----------------------------------------------------------------------------
# cts_post.tcl           Tap delays to the engines, then timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set ::delay_buffer BUFx4f_ASAP7_75t_L
set scenes [lsort -unique [concat $::env(CORNERS)]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ targets
# Spine registers on clk aim at the engines' register arrival, the clock
# pin's arrival plus the view's insertion. hclk has no engine, so its
# earlier tap aims at the later one.
proc engine_target {scene} {
    update_arrivals
    set sum 0.0
    set pins [engine_clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene] + [engine_insertion $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A tap's miss in ps at the first corner, the slow one, where setup binds.
# The spine's tree gains a little more than the engine's from SS to FF,
# so the taps come out some ps early at FF, which hold repair covers.
proc tap_miss {pins targets} {
    set scene [lindex $::env(CORNERS) 0]
    return [expr {abs([dict get $targets $scene] - [mean_arrival $pins $scene])}]
}

# A tap's arrival against its target at each scene, for the log.
proc tap_state {net_name targets} {
    set pins [registers_below [[ord::get_db_block] findNet $net_name]]
    set words {}
    dict for {scene target} $targets {
        lappend words [format "%s %.1f for %.1f" $scene [mean_arrival $pins $scene] $target]
    }
    return [join $words ", "]
}

# ------------------------------------------------------------------ tap delays
proc tap_driver {net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 1172 "tap net $net_name has no driver"
}

# Delay buffers go in front of a tap's driver one at a time, for as long as
# each one brings the tap closer to its target. Each is legalized before
# it is measured, since stacked buffers read short wires. The last one
# comes out again if it overshoots.
proc lengthen {net_name targets} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set driver [tap_driver $net_name]
    set pins   [registers_below [$block findNet $net_name]]
    set added  0
    set miss   [tap_miss $pins $targets]

    # The chain stands beside the instance that feeds it, where the other
    # taps of the clock can join it on short wires.
    set source $driver
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    lassign [$source getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]

    set index 0
    while {$added < 40} {
        while {[$block findInst ${net_name}_delay_[incr index]_buf] ne "NULL"} {}
        set buffer [add_buffer ${net_name}_delay_$index $::delay_buffer $x $y [list [$driver findITerm A]]]
        incr added
        detailed_placement
        estimate_parasitics -placement
        set next [tap_miss $pins $targets]
        if {$next >= $miss} {
            drop_buffer $buffer
            incr added -1
            estimate_parasitics -placement
            break
        }
        set miss $next
    }
    return [list $added $miss]
}

# The nets of a tap's delay chain, from the chain's input to its driver.
proc chain_nets {net_name} {
    set nets {}
    set inst [tap_driver $net_name]
    while 1 {
        set net [[$inst findITerm A] getNet]
        set nets [linsert $nets 0 $net]
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || ![string match *_delay_* [$inst getName]]} {
            return $nets
        }
    }
}

# The taps of one clock share a single chain. The tap that needs the most
# delay sets its length, and every other tap joins it where its registers
# come nearest their targets, so that the taps part as late as they can.
proc delay_taps {net_names targets} {
    set block [ord::get_db_block]
    set needs {}
    foreach net_name $net_names {
        set pins [registers_below [$block findNet $net_name]]
        set need 0.0
        dict for {scene target} $targets {
            set need [expr {$need + $target - [mean_arrival $pins $scene]}]
        }
        lappend needs [list $net_name $need]
    }
    set ordered [lmap entry [lsort -real -decreasing -index 1 $needs] {lindex $entry 0}]

    set longest [lindex $ordered 0]
    lassign [lengthen $longest $targets] added miss
    utl::info FLW 1171 [format "%s: %d delay buffers, %s ps" $longest $added [tap_state $longest $targets]]

    set chain [chain_nets $longest]
    foreach net_name [lrange $ordered 1 end] {
        set input [[tap_driver $net_name] findITerm A]
        set pins  [registers_below [$block findNet $net_name]]
        set best  {}
        set position 0
        foreach net $chain {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set miss [tap_miss $pins $targets]
            if {$best eq {} || $miss < [lindex $best 1]} {
                set best [list $net $miss $position]
            }
            incr position
        }
        lassign $best net miss position
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [lengthen $net_name $targets] added miss
        utl::info FLW 1171 [format "%s: joins after %d of them, %d delay buffers of its own, %s ps" \
            $net_name $position $added [tap_state $net_name $targets]]
    }

    # The joins load the chain, so its own tap is topped up last.
    lassign [lengthen $longest $targets] added miss
    utl::info FLW 1171 [format "%s: %d more delay buffers, %s ps" $longest $added [tap_state $longest $targets]]
}

set clk_targets {}
foreach scene $scenes {
    dict set clk_targets $scene [engine_target $scene]
}
delay_taps [dict get [clock_taps] clk] $clk_targets

set hclk_arrivals {}
foreach net_name [dict get [clock_taps] hclk] {
    set pins [registers_below [$block findNet $net_name]]
    dict set hclk_arrivals $net_name [lmap scene $scenes {mean_arrival $pins $scene}]
}
set latest [lindex [lsort -real -decreasing -index 1 \
    [lmap {name times} $hclk_arrivals {list $name [tcl::mathop::+ {*}$times]}]] 0 0]
set hclk_targets {}
foreach scene $scenes time [dict get $hclk_arrivals $latest] {
    dict set hclk_targets $scene $time
}
delay_taps [dict get [clock_taps] hclk] $hclk_targets

detailed_placement
estimate_parasitics -placement
report_clock_arrival

# ------------------------------------------------------------------ clock slew
source [file join [file dirname [info script]] .. scripts clock_slew_repair.tcl]

# ------------------------------------------------------------------ scan order
source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]

# ------------------------------------------------------------------ repair
# Port budgets count from the mean register arrival once the tree exists,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_CTS_SDC)
estimate_parasitics -placement

# The reordering drops the repair buffers of the old scan links, so a new
# long link is left bare. On run T8 the port buffer of the first spine
# chain drove 179 um to its first flop, 366 ps at SS against 320 ps.
repair_design_helper
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# ------------------------------------------------------------------ scan steps on one leaf
# A scan step between two flops of one leaf holds by clock to QN less the
# SI hold time and the 10 ps hold uncertainty. With SDFHx1_L that reads 12
# to 14 ps at FF, just under the margin, and each such step took a hold
# buffer on run T11. The launching flop takes its RVT twin instead, which
# holds about 6 ps longer at FF, wherever its setup slack at SS can pay
# for the slower QN (24 ps) and the longer setup time at D (11 ps).
set scan_flop   SDFHx1_ASAP7_75t_L
set scan_twin   SDFHx1_ASAP7_75t_R
set hold_margin $::env(HOLD_SLACK_MARGIN)
set swaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set step {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] findITerm CLK] getNet] eq $leaf} {
            set step $iterm
        }
    }
    if {$step eq {}} {
        continue
    }
    set name [$inst getName]
    set hold [get_property [sta::find_pin "[[$step getInst] getName]/SI"] slack_min]
    if {$hold >= $hold_margin + 3 || $hold < $hold_margin - 5} {
        continue
    }
    if {[get_property [sta::find_pin $name/QN] slack_max] < 60 ||
        [get_property [sta::find_pin $name/D] slack_max] < 40} {
        continue
    }
    lappend swaps $name
}
foreach name $swaps {
    replace_cell $name $scan_twin
}
estimate_parasitics -placement
utl::info FLW 1173 "[llength $swaps] scan flops launching a step on their own leaf swapped to $scan_twin"

# Every scan link and every port input needs hold buffers at the fast
# corner, more than the resizer's default share of the instances.
repair_timing_helper -max_buffer_percent 60

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------ reports
report_clock_arrival
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] .. scripts hold_tally.tcl]
