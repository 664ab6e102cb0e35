# ----------------------------------------------------------------------------
# final_report.tcl       Engine timing and area at each corner
# ----------------------------------------------------------------------------

# The stock report annotates the extracted SPEF once, which leaves the fast
# corner a few ps off sign-off. Read it for every corner.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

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
    report_clock_latency -scenes $corner
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}

# ------------------------------------------------------------------ cells
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set slvt       0
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]

puts "engine summary"
foreach line $summary {
    puts "  $line"
}
puts [format "  cells  %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "  utilization %.1f%% of %.0f um2" \
    [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}] \
    [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
