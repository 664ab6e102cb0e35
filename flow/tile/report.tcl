# ----------------------------------------------------------------------------
# report.tcl             Tile timing and cell counts at the slow corner
# ----------------------------------------------------------------------------

# Only the slow Liberty is loaded, engine view included, so every figure
# here is at SS.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# ------------------------------------------------------------------ constraints
# check_setup counts an endpoint reached only from rst_n as unconstrained,
# although set_max_delay bounds it. Such endpoints are told apart by a
# max-delay path of their own.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $reports/check_setup.rpt
set unconstrained {}
set bounded {}
set file [open $reports/check_setup.rpt]
set listing 0
while {[gets $file line] >= 0} {
    if {[regexp {unconstrained endpoints?\.$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^  (\S+)$} $line -> pin]} {
        sta::redirect_string_begin
        report_checks -to $pin -path_delay max -format end
        set paths [sta::redirect_string_end]
        if {[regexp {path delay} $paths]} {
            lappend bounded $pin
        } else {
            lappend unconstrained $pin
        }
    } else {
        set listing 0
    }
}
close $file

# ------------------------------------------------------------------ timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ------------------------------------------------------------------ cells
set block [ord::get_db_block]
set cells 0
set macros 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr flops
        }
    }
}

set summary [open $reports/summary.rpt w]
puts $summary [format "%-28s %s"   "database"               [file tail $::env(REPORT_DB)]]
puts $summary [format "%-28s %d"   "standard cells"         $cells]
puts $summary [format "%-28s %d"   "flops"                  $flops]
puts $summary [format "%-28s %d"   "engines"                $macros]
puts $summary [format "%-28s %.1f" "setup WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %.1f" "hold WNS (ps)"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %d"   "unconstrained endpoints" [llength $unconstrained]]
puts $summary [format "%-28s %d"   "bounded by set_max_delay" [llength $bounded]]
foreach pin [concat $unconstrained $bounded] {
    puts $summary "    $pin"
}
close $summary

set file [open $reports/summary.rpt]
puts [read $file]
close $file
