# ----------------------------------------------------------------------------
# ir_compare.tcl         Flow drop analysis under chosen grid models
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ parasitics
# IR_EXTRACT repeats the final report's own steps: extraction, then one
# read_spef for every corner at once.
if { [env_var_exists_and_non_empty IR_EXTRACT] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(IR_OUT).spef
    read_spef $::env(IR_OUT).spef
} elseif { [env_var_exists_and_non_empty IR_SPEF] } {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(IR_SPEF)
    }
}

set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# M8 and M9 in ohm per square, as sign-off takes them
if { [env_var_exists_and_non_empty IR_TOP_OHMS] } {
    foreach layer {M8 M9} {
        [$tech findLayer $layer] setResistance $::env(IR_TOP_OHMS)
    }
}
foreach layer {M7 V7 M8 V8 M9} {
    puts [format "layer %-3s %.4f ohm" $layer [[$tech findLayer $layer] getResistance]]
}

# ------------------------------------------------------------------ current model
# The engines' timing views carry no power, so IR_ENGINE_MW gives each engine
# its own. IR_POWER_TSV sets every instance from a table (instance first,
# total W last). Liberty cells keep the timer's power whatever is set on
# them, so the table only shows that here.
set scene [sta::cmd_scene]
if { [env_var_exists_and_non_empty IR_POWER_TSV] } {
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set table [open $::env(IR_POWER_TSV)]
    gets $table
    while { [gets $table line] >= 0 } {
        set fields [split $line "\t"]
        set name [lindex $fields 0]
        if { [dict exists $by_name $name] } {
            psm::set_inst_power [dict get $by_name $name] $scene [lindex $fields end]
        }
    }
    close $table
}
if { [env_var_exists_and_non_empty IR_ENGINE_MW] } {
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq "ldpc_engine" } {
            psm::set_inst_power $inst $scene [expr {$::env(IR_ENGINE_MW) * 1e-3}]
        }
    }
}

if { [env_var_exists_and_non_empty IR_REPORT_POWER] } {
    report_power -corner [lindex $::env(CORNERS) 0]
}

# ------------------------------------------------------------------ analysis
set out $::env(IR_OUT)
file mkdir $out
dict for {net volts} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
dict for {net volts} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.rpt
}
