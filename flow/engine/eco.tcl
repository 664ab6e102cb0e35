# ----------------------------------------------------------------------------
# eco.tcl                Timing repair on the routed engine
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ENGINE_CTS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ parasitics
# One set of extraction rules serves both corners, as in sign-off.
set spef $::env(RESULTS_DIR)/5_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc slack_summary {label} {
    set worst 0.0
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            utl::info FLW 1301 [format "%-7s %-4s %-4s wns %7.1f ps" $label $corner $check $wns]
            set worst [expr {min($worst, $wns)}]
        }
    }
    return $worst
}

# A database that meets timing passes through as a copy of the routed file.
# Written from this session after extraction, it failed the routing rules
# that the routed file passes (Min_Area and Corner_Spacing on M2 to M5).
if {[slack_summary before] >= 0.0} {
    utl::info FLW 1303 "no setup or hold miss on the routed engine, database kept as routed"
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_eco.sdc
    exit
}

# ------------------------------------------------------------------ repair
# Cells that repair neither adds nor resizes stay where they are.
set block [ord::get_db_block]
set ::before {}
foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental

# Setup is repaired by sizing and threshold swaps alone. Rebuffering a
# routed net stops on guides that miss one of its pins (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -max_buffer_percent 40

# A threshold swap keeps the cell's layout, so its wires stay
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
        return 0
    }
    lassign [dict get $::before $name] master location
    set now [[$inst getMaster] getName]
    return [expr {[footprint $master] eq [footprint $now] && $location eq [$inst getLocation]}]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
detailed_placement
foreach name $held {
    [$block findInst $name] setPlacementStatus PLACED
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their old wires, so the router takes them anew.
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [unchanged $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1302 "[dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}
slack_summary after

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
