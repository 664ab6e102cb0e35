# ----------------------------------------------------------------------------
# check_sdc.tcl          Hand-off netlist, SPEF and SDC read alone
# ----------------------------------------------------------------------------

set out [open $::env(CHECK_OUT) w]

proc emit {args} {
    puts $::out [join $args \t]
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# The SDC must stand alone: no file of an installed tool, and no pin chosen
# by a script of one
set sdc [open $::env(CHECK_SDC)]
set commands {}
foreach line [split [read $sdc] \n] {
    if {![regexp {^\s*#} $line]} {
        lappend commands $line
    }
}
close $sdc
foreach {name pattern} {
    source             {^\s*source\M}
    /opt/              {/opt/}
    at_mean_arrival    {at_mean_arrival}
    mean_clock_arrival {mean_clock_arrival}
    -reference_pin     {-reference_pin}
} {
    if {[llength [lsearch -all -regexp $commands $pattern]]} {
        emit error "$name in [file tail $::env(CHECK_SDC)]"
    }
}
read_sdc $::env(CHECK_SDC)

# The timer's checks of recovery, removal and clock gating are off by default
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------ annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    emit error "report_parasitic_annotation unparsed"
} else {
    emit unannotated $missing
}

# ------------------------------------------------------------------ slack of every endpoint
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        emit slack $side [$pin is_top_level_port] [format %.4f [get_property $end slack]] [get_full_name $pin] \
            [get_full_name [get_property $end startpoint]]
    }
    emit worst $side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
# ------------------------------------------------------------------ clock at the pins
# Latency of the rising edge and its transition at each clock port and at
# each hardened block's clock pin
proc edge_at {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    $paths finish
    return $found
}
set clock_pins {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_pins $pin
    }
}
foreach cell [get_cells *] {
    set view [get_property $cell liberty_cell]
    if {$view ne "" && [string match ldpc_* [get_name $view]]} {
        lappend clock_pins [get_pins [get_full_name $cell]/clk]
    }
}
foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    emit clock_pin [get_full_name $pin] [format %.1f [edge_at $pin min]] [format %.1f [edge_at $pin max]] \
        [format %.1f [sta::time_sta_ui [$vertex slew rise max]]] [format %.1f [sta::time_sta_ui [$vertex slew rise min]]]
}
report_clock_latency -digits 1 > $::env(CHECK_OUT).latency.rpt

report_checks -path_delay max -format full_clock_expanded -digits 2 > $::env(CHECK_OUT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $::env(CHECK_OUT).hold.rpt

emit done
close $out
