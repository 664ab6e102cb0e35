# ----------------------------------------------------------------------------
# views.tcl              Engine abstract and timing view, one corner
# ----------------------------------------------------------------------------

# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
source [file join [file dirname [file normalize [info script]]] .. .. scripts views outline_obstructions.tcl]
source [file join [file dirname [file normalize [info script]]] .. .. scripts views input_limit.tcl]

switch -- $corner {
    slow    { set libs $::env(SLOW_LIB_FILES) }
    fast    { set libs $::env(FAST_LIB_FILES) }
    typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default { utl::error FLW 1121 "unknown view corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(ENGINE_DB)

# ------------------------------------------------------------------ constraints
# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the tile look 25 ps better than flat timing. The
# engine SDC is read from a copy without set_driving_cell.
file mkdir $views
set original [open $::env(ENGINE_SDC)]
set copy     [open $views/engine_views_$corner.sdc w]
set dropped  0
while {[gets $original line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            utl::error FLW 1122 "set_driving_cell continues on the next line in $::env(ENGINE_SDC)"
        }
        incr dropped
        continue
    }
    puts $copy $line
}
close $original
close $copy
if {!$dropped} {
    utl::error FLW 1123 "no set_driving_cell found in $::env(ENGINE_SDC)"
}
read_sdc $views/engine_views_$corner.sdc

# ------------------------------------------------------------------ parasitics
# A routed engine is extracted here, in this corner's session. A database
# without signal wires falls back to placement estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
set block  [ord::get_db_block]
set routed 0
set tree   0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
    if {[string match clknet_* [$net getName]]} {
        set tree 1
    }
    if {$routed && $tree} {
        break
    }
}

if {$routed} {
    if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
        utl::error FLW 1125 "routed engine database, but no extraction rules (RCX_RULES)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/engine_$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# A database with a clock tree is timed with it. Source latency stays out
# of the model, since the tile adds its own.
if {$routed || $tree} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
limit_view_inputs $views/engine_views_$corner.sdc

# ------------------------------------------------------------------ views
write_timing_model -library_name ldpc_engine_$corner -cell_name ldpc_engine $views/ldpc_engine_$corner.lib
write_input_limits $views/ldpc_engine_$corner.lib $views/engine_views_$corner.sdc
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ldpc_engine.lef
    set widened [widen_obstructions $views/ldpc_engine.lef $block]
    utl::info FLW 1126 "widened $widened obstructions of the engine abstract to its outline"
}
utl::info FLW 1124 "wrote $corner view of [file tail $::env(ENGINE_DB)] with $parasitics, $dropped set_driving_cell dropped"
