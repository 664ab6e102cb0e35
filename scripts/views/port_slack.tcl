# ----------------------------------------------------------------------------
# port_slack.tcl         Flat slack through each engine port group
# ----------------------------------------------------------------------------

set out [open $::env(PORTS_OUT) w]

proc emit {args} {
    puts $::out [join $args \t]
    flush $::out
}

foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORTS_TILE_NETLIST)
read_verilog $::env(PORTS_ENGINE_NETLIST)
link_design ldpc_tile

# The top's SPEF first, so that nets across an engine pin join the engine's
# part of them
read_spef $::env(PORTS_TILE_SPEF)
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    read_spef -path $engine $::env(PORTS_ENGINE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
# The SRAM views exist only at the typical corner, as in the engine's SDC
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------ port groups
set groups {
    feed_*        input
    ctl_*         input
    rst_n         input
    v2c_in_*      input
    c2v_in_*      input
    scan_in*      input
    scan_en       input
    test_mode     input
    hd_*          output
    v2c_out_*     output
    c2v_out_*     output
    scan_out*     output
}

foreach {group direction} $groups {
    set pins [get_pins u_engine*/$group]
    if {![llength $pins]} {
        emit error "no engine pins $group"
        continue
    }
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            emit group $group $direction $side {} {} {}
            continue
        }
        set worst [lindex $ends 0]
        emit group $group $direction $side [format %.1f [get_property $worst slack]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    }
}
emit done
close $out
