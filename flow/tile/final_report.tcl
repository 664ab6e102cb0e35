# ----------------------------------------------------------------------------
# final_report.tcl       Tile timing, clock arrival and cells per corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

# The stock report annotates the extracted SPEF once, which leaves the fast
# corner a few ps off sign-off. Read it for every corner.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ static drop
set block [ord::get_db_block]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_engine"} {
        psm::set_inst_power $inst $scene [expr {$::env(ENGINE_POWER_MW) * 1e-3}]
    }
}
foreach {net volts} $::env(TILE_DROP_NETS) {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach {net volts} $::env(TILE_DROP_NETS) {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $::env(REPORTS_DIR)/drop_$net.csv -error_file $::env(REPORTS_DIR)/drop_$net.rpt
}

# ------------------------------------------------------------------ timing
set summary {}
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        lappend summary [format "%-6s %-4s wns %8.1f ps  tns %10.1f ps" $corner $check $wns $tns]
    }
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -group_path_count 3
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------ clock arrival
report_clock_arrival

# ------------------------------------------------------------------ cells
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 hold 0 tree 0 trunk 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [$inst getName]
    dict incr counts cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict incr counts flops
    }
    if {[regexp {^hold\d+$} $name]} {
        dict incr counts hold
    } elseif {[regexp {^(clk_|hclk_)} $name]} {
        dict incr counts trunk
    } elseif {[string match clkbuf_* $name]} {
        dict incr counts tree
    }
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
    }
}

puts "tile summary"
foreach line $summary {
    puts "  $line"
}
puts [format "  cells %d (%.0f um2), flops %d, SLVT %d (%.1f%%)" [dict get $counts cells] $cell_area \
    [dict get $counts flops] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "  hold buffers %d, tree buffers %d, trunk and tap buffers %d" \
    [dict get $counts hold] [dict get $counts tree] [dict get $counts trunk]]
