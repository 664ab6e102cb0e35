# ----------------------------------------------------------------------------
# route.tcl              Detailed route of the patched tile
# ----------------------------------------------------------------------------

read_db $::env(ECO_ROUTE_IN)

proc env_args {pairs} {
    set args {}
    foreach {name flag} $pairs {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            lappend args $flag $::env($name)
        }
    }
    return $args
}

set route_args [env_args {dbProcessNode                -db_process_node
                          OR_SEED                      -or_seed
                          OR_K                         -or_k
                          VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer
                          VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer
                          REPAIR_PDN_VIA_LAYER         -repair_pdn_vias
                          DETAILED_ROUTE_END_ITERATION -droute_end_iter}]
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN) eq "1"} {
    lappend route_args -disable_via_gen
}

set drc_report $::env(ECO_ROUTE_DRC)
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
    close $stream
}
utl::info FLW 1450 "detailed route left $markers violations"
if {$markers > 0} {
    utl::error FLW 1451 "detailed route left $markers violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 1452 "the patched tile has unrouted nets"
}

# ------------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ROUTE_OUT)
