# ----------------------------------------------------------------------------
# release.tcl            Free the preplaced flops after global placement
# ----------------------------------------------------------------------------

# The resizer sizes fixed cells in place, and the detailed placer cannot
# move a fixed cell out of the overlap that follows. The preplaced flops
# become movable, so legalization shifts them by a few sites at most.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 1137 "released $released preplaced flops"

# ------------------------------------------------------------------ static test inputs
# The resizer leaves a net alone while case analysis holds it, and both
# trees cross the whole tile. Their case analysis is lifted for this
# session only, so their long branches are buffered for slew.
unset_case_analysis [get_ports {scan_en test_mode}]
