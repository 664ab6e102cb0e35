# ----------------------------------------------------------------------------
# ir_plain.tcl           Drop analysis with given currents, no timing
# ----------------------------------------------------------------------------

read_db $::env(IR_DB)
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# optional Liberty
# With Liberty read, psm::set_inst_power no longer replaces the timer's
# power of a Liberty cell. The option is kept to show that.
if { [info exists ::env(IR_LIBERTY)] && $::env(IR_LIBERTY) ne "" } {
    foreach lib $::env(IR_LIBERTY) {
        read_liberty $lib
    }
}

# M8 and M9 in ohm per square
if { [info exists ::env(IR_TOP_OHMS)] } {
    foreach layer {M8 M9} {
        [$tech findLayer $layer] setResistance $::env(IR_TOP_OHMS)
    }
}

# ------------------------------------------------------------------ currents
# Table columns: instance, ..., total power in W. The table names carry no
# escapes, the database keeps them.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

if { [info exists ::env(IR_SINGLE)] } {
    lassign $::env(IR_SINGLE) name milliwatts
    foreach inst [$block getInsts] {
        psm::set_inst_power $inst $scene 0.0
    }
    psm::set_inst_power [dict get $by_name $name] $scene [expr {$milliwatts * 1e-3}]
} else {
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
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq "ldpc_engine" } {
            psm::set_inst_power $inst $scene [expr {$::env(IR_ENGINE_MW) * 1e-3}]
        }
    }
}

# ------------------------------------------------------------------ analysis
file mkdir $::env(IR_OUT)
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VDD)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net $::env(IR_NETS) {
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv \
        -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
