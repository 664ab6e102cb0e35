# ----------------------------------------------------------------------------
# eco_route.tcl          Pin access or routing of the changed nets
# ----------------------------------------------------------------------------

# Each step runs in a session of its own. A pin_access in the routing
# session leaves the router's copy of the design behind with every net
# ordinary, and detailed_route then took up all of them again (12 GB in
# its first pass).
read_db $::env(ECO_ROUTE_IN)
source [file join [file dirname [file normalize [info script]]] eco_hold_wires.tcl]

proc env_args {pairs} {
    set args {}
    foreach {name flag} $pairs {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            lappend args $flag $::env($name)
        }
    }
    return $args
}

set block [ord::get_db_block]

# ------------------------------------------------------------------ access
if {$::env(ECO_ROUTE_STEP) eq "access"} {
    pin_access {*}[env_args {dbProcessNode        -db_process_node
                             VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer}]
    write_db $::env(ECO_ROUTE_OUT)
    exit
}

# ------------------------------------------------------------------ route
# Nets that still have guides are the changed ones.
set changed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
        dict set changed [$net getName] 1
    }
}
set held [eco_hold_wires $block $changed]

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
detailed_route -no_pin_access -output_drc $drc_report -verbose 1 {*}$route_args
eco_release_wires $held

set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
    close $report
}
utl::info FLW 1322 "detailed route left $markers violations"
if {$markers > 0} {
    utl::error FLW 1305 "detailed route left $markers violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 1306 "the repaired engine has unrouted nets"
}

# ------------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ROUTE_OUT)
