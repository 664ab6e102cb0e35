# ----------------------------------------------------------------------------
# eco_plant_hold.tcl     Planted hold miss for the repair stage
# ----------------------------------------------------------------------------

# Takes one hold buffer out of a scan link (flop QN to the next SI), so
# that the link misses hold and the stage must repair it. Sourced by the
# repair stage after its incremental route has started.
set plant_name hold4125
if {[info exists ::env(ECO_PLANT_BUFFER)]} {
    set plant_name $::env(ECO_PLANT_BUFFER)
}
set plant_block [ord::get_db_block]
set plant_buffer [$plant_block findInst $plant_name]
if {$plant_buffer eq "NULL"} {
    utl::error FLW 1310 "no instance $plant_name to plant the hold miss"
}

# ------------------------------------------------------------------ nets
set plant_in  {}
set plant_out {}
foreach iterm [$plant_buffer getITerms] {
    if {[$iterm isInputSignal]} {
        lappend plant_in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
        lappend plant_out [$iterm getNet]
    }
}
if {[llength $plant_in] != 1 || [llength $plant_out] != 1} {
    utl::error FLW 1311 "$plant_name is no buffer"
}
set plant_loads {}
set plant_pins  {}
foreach iterm [$plant_out getITerms] {
    if {[$iterm getInst] ne $plant_buffer} {
        lappend plant_loads $iterm
        lappend plant_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
utl::info FLW 1312 "planted: $plant_name removed between [$plant_in getName] and [join $plant_pins]"

# ------------------------------------------------------------------ edit
foreach iterm $plant_loads {
    $iterm disconnect
    $iterm connect $plant_in
}
foreach iterm [$plant_buffer getITerms] {
    $iterm disconnect
}
odb::dbInst_destroy $plant_buffer
odb::dbNet_destroy $plant_out

foreach pin $plant_pins {
    report_checks -path_delay min -to [get_pins $pin] -fields {slew cap} -digits 1
}
