# ----------------------------------------------------------------------------
# eco.tcl                Timing repair on the routed engine
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ENGINE_CTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------ parasitics
# extract_parasitics rewrites every wire of the session's database and drops
# the router's patches (72,361 RECT shapes on run E7), so extraction runs in
# a side session and this one only reads its SPEF. ECO_SPEF_DIR may hold
# CORNER.spef files from sign-off instead.
set ::extract_script [file join [file dirname [file normalize [info script]]] .. scripts eco_extract.tcl]

proc side_extraction {db spef} {
    exec env ECO_EXTRACT_DB=$db ECO_EXTRACT_SPEF=$spef \
        openroad -no_splash -no_init -exit -threads 1 $::extract_script >@ stdout 2>@ stderr
}

proc read_corner_spef {spef_dir} {
    foreach corner $::env(CORNERS) {
        set spef [file join $spef_dir $corner.spef]
        if {![file exists $spef]} {
            utl::error FLW 1304 "no parasitics for corner $corner ($spef)"
        }
        read_spef -corner $corner $spef
    }
}

proc slack_summary {label} {
    set worst 0.0
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
            utl::info FLW 1301 [format "%-9s %-5s %-4s wns %7.1f ps  tns %9.1f ps" \
                $label $corner $check $wns $tns]
            set worst [expr {min($worst, $wns)}]
        }
    }
    return $worst
}

if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    set spef_dir $::env(ECO_SPEF_DIR)
} else {
    set spef_dir $results/5_eco_before
    file mkdir $spef_dir
    side_extraction $results/5_route.odb $spef_dir/extracted.spef
    foreach corner $::env(CORNERS) {
        file copy -force $spef_dir/extracted.spef $spef_dir/$corner.spef
    }
}

# No estimate_parasitics here: mixed with read_spef, repair stops with
# EST-0104 (inconsistent parasitics state). Nets that repair adds are timed
# without wire load until the stage extracts its result.
read_corner_spef $spef_dir

# A database that meets timing passes through as a copy of the routed file.
set planted [env_var_exists_and_non_empty ECO_EDIT_TCL]
if {[slack_summary before] >= 0.0 && !$planted} {
    utl::info FLW 1303 "no setup or hold miss on the routed engine, database kept as routed"
    file copy -force $results/5_route.odb $results/5_eco.odb
    file copy -force $results/5_route.sdc $results/5_eco.sdc
    exit
}

# ------------------------------------------------------------------ start state
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set ::before {}
foreach inst [$block getInsts] {
    dict set ::before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [pin_list $net]
        if {[$net getWire] ne "NULL"} {
            dict set wired_before [$net getName] 1
        }
    }
}
utl::info FLW 1307 "[dict size $pins_before] signal nets, [dict size $wired_before] with wires"

# ------------------------------------------------------------------ repair
# Fillers go before the incremental route starts, so that it tracks only
# the edits and the cells that repair places.
remove_fillers
global_route -start_incremental

# A planted or hand-written edit (ECO_EDIT_TCL) counts as a change, like
# the repair's own.
if {$planted} {
    source $::env(ECO_EDIT_TCL)
    slack_summary planted
}

# Setup is repaired by sizing and threshold swaps alone. Rebuffering a
# routed net stops on guides that miss one of its pins (RSZ-0074).
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -max_buffer_percent 40
slack_summary repaired

# ------------------------------------------------------------------ legalize
# A threshold swap keeps the cell's layout, so its wires stay.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
        return 0
    }
    lassign [dict get $::before $name] master location orient
    set now [[$inst getMaster] getName]
    return [expr {[footprint $master] eq [footprint $now]
                  && $location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
}

# Only new and resized cells may move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ changed nets
# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their old wires, so the router takes them anew. Every other wire stays as
# routed, patches included.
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
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
        dict set touched $name 1
    }
    # Hold repair can take a net apart and join it again with the same
    # pins, which drops its wire (run E10, a scan link of feed_addr_q[3]).
    if {[dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
        dict set touched $name 1
    }
}
set rewired 0
set wired_then 0
foreach name [dict keys $touched] {
    if {[dict exists $wired_before $name]} {
        incr wired_then
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
utl::info FLW 1302 "[dict size $touched] nets changed, $wired_then of them routed at the start,\
    $rewired old wires removed"

global_route -end_incremental

# The router takes up every net that has guides, and in its first pass it
# works over the whole die with all routed nets as its own, which cost
# 12 GB before the pass was a fifth done. Only the changed nets keep their
# guides, and every other routed net is held as fixed metal meanwhile.
set kept 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        if {[llength [$net getGuides]] > 0} {
            incr kept
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided [$net getName]
        }
    } else {
        $net clearGuides
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 1308 "changed nets without guides: [lrange $unguided 0 9]"
}
utl::info FLW 1309 "$kept changed nets keep their guides"

# ------------------------------------------------------------------ route
# Pin access and routing run in side sessions on the written database, and
# only the changed nets are routed while every other routed net is held as
# fixed metal. With all nets open to the router, its first pass covered the
# whole die and reached 12 GB before it was a fifth done.
proc side_route {step db_in db_out} {
    exec env ECO_ROUTE_STEP=$step ECO_ROUTE_IN=$db_in ECO_ROUTE_OUT=$db_out \
        ECO_ROUTE_DRC=$::env(REPORTS_DIR)/5_eco_drc.rpt \
        openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) \
        [file join [file dirname $::extract_script] eco_route.tcl] >@ stdout 2>@ stderr
}

source [file join [file dirname $::extract_script] hold_tally.tcl]
write_db $results/5_eco_placed.odb
side_route access $results/5_eco_placed.odb $results/5_eco_access.odb
side_route route  $results/5_eco_access.odb $results/5_eco_routed.odb

# ------------------------------------------------------------------ cleanup
# The router sees held metal only through its copies, so the rerouted nets
# are checked again with every net ordinary, and the nets near each marker
# are routed again, for up to three rounds.
set cleanup_rounds 3
if {[env_var_exists_and_non_empty ECO_CLEANUP_ROUNDS]} {
    set cleanup_rounds $::env(ECO_CLEANUP_ROUNDS)
}
exec env ECO_CLEANUP_STEP=rounds ECO_CLEANUP_ROUNDS=$cleanup_rounds \
    ECO_CLEANUP_IN=$results/5_eco_routed.odb ECO_CLEANUP_OUT=$results/5_eco_clean.odb \
    ECO_CLEANUP_DIR=$results/5_eco_cleanup \
    openroad -no_splash -no_init -exit -threads 1 \
    [file join [file dirname $::extract_script] eco_cleanup.tcl] >@ stdout 2>@ stderr

# ------------------------------------------------------------------ write
file copy -force $results/5_eco_clean.odb $results/5_eco.odb
orfs_write_sdc $results/5_eco.sdc

# ------------------------------------------------------------------ result
set spef_after $results/5_eco_after
file mkdir $spef_after
side_extraction $results/5_eco.odb $spef_after/extracted.spef
foreach corner $::env(CORNERS) {
    file copy -force $spef_after/extracted.spef $spef_after/$corner.spef
}
read_corner_spef $spef_after
slack_summary after
