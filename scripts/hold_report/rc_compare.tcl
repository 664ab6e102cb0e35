# ----------------------------------------------------------------------------
# rc_compare.tcl         Endpoint slacks and net parasitics of one database
# ----------------------------------------------------------------------------

# Inputs come from the environment: RC_DB, RC_SDC, RC_SS_LIBS, RC_FF_LIBS,
# RC_PARASITICS (global_routing, placement or a SPEF file), RC_TCL (sourced
# after the platform's layer RC, may be empty), RC_UNIT (empty, a routing
# layer or "vias") and RC_OUT (file prefix).

set out $::env(RC_OUT)

define_corners SS FF
foreach lib $::env(RC_SS_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(RC_FF_LIBS) {
    read_liberty -corner FF $lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ wire RC
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(RC_TCL) ne ""} {
    source $::env(RC_TCL)
}

# A unit run gives one layer 1 ohm and 1 fF per um and every other layer
# almost nothing, so a net's estimated R and C read its length on that
# layer. The vias run reads the via count the same way.
proc unit_rc {unit} {
    set tiny 1e-10
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
            if {$name eq $unit} {
                set_layer_rc -layer $name -resistance 1e-3 -capacitance 1.0
            } else {
                set_layer_rc -layer $name -resistance $tiny -capacitance $tiny
            }
        } elseif {[$layer getType] eq "CUT" && [regexp {^V[1-8]$} $name]} {
            set_layer_rc -via $name -resistance [expr {$unit eq "vias" ? 1e-3 : $tiny}]
        }
    }
}

if {$::env(RC_UNIT) ne ""} {
    foreach unit $::env(RC_UNIT) {
        unit_rc $unit
        estimate_parasitics -$::env(RC_PARASITICS) -spef_file ${out}_$unit.spef
    }
    exit
}

# ------------------------------------------------------------------ parasitics
set source $::env(RC_PARASITICS)
switch -- $source {
    global_routing -
    placement {
        estimate_parasitics -$source -spef_file $out.spef
    }
    default {
        foreach corner {SS FF} {
            read_spef -corner $corner $source
        }
    }
}

# ------------------------------------------------------------------ endpoints
# One line per endpoint, corner and check, worst path only.
set slacks [open $out.slack w]
foreach corner {SS FF} {
    foreach check {min max} {
        set ends [find_timing_paths -path_delay $check -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set pin [get_full_name [$end pin]]
            puts $slacks [format "%s %s %s %.3f %.3f %.3f %.3f" $corner $check $pin \
                [sta::time_sta_ui [$end slack]] \
                [sta::time_sta_ui [$end data_arrival_time]] \
                [sta::time_sta_ui [$end data_required_time]] \
                [sta::time_sta_ui [$end source_clk_latency]]]
        }
    }
}
close $slacks

# ------------------------------------------------------------------ nets
# Clock nets are listed apart, since the estimate has its own RC for them.
set clocks [open $out.clock_nets w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $clocks [$net getName]
    }
}
close $clocks
