# ----------------------------------------------------------------------------
# cts_post.tcl           Timing repair on the built engine tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_CTS_SDC)

# ------------------------------------------------------------------ clock taps
source [file join [file dirname [info script]] .. scripts clock_taps.tcl]

# ------------------------------------------------------------------ clock slew
source [file join [file dirname [info script]] .. scripts clock_slew_repair.tcl]

# ------------------------------------------------------------------ gated branches
source [file join [file dirname [info script]] .. scripts gate_balance.tcl]

# ------------------------------------------------------------------ scan order
source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------ reports
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] .. scripts hold_tally.tcl]
