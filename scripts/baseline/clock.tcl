# ----------------------------------------------------------------------------
# clock.tcl              Clock latency and tree cells at one corner
# ----------------------------------------------------------------------------

# Run as: BASE_DB, BASE_SPEF, BASE_SDC, BASE_LIBS, BASE_CORNER, BASE_ROOT set
#         openroad -no_init -no_splash -exit clock.tcl

proc fail {message} {
    puts stderr "clock: $message"
    exit 1
}

foreach name {BASE_DB BASE_SPEF BASE_SDC BASE_LIBS BASE_CORNER BASE_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(BASE_LIBS) [list $::env(BASE_DB) $::env(BASE_SPEF)]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

foreach lib $::env(BASE_LIBS) {
    read_liberty $lib
}
read_db $::env(BASE_DB)
read_spef $::env(BASE_SPEF)

# ------------------------------------------------------------------ constraints
# Read as the sign-off reads them: after the tree, from the project's root,
# with clocks propagated and on-chip variation. The SDC asked for clock
# arrivals before its set_load, so the nets are annotated again.
set ::clock_tree_built 1
cd $::env(BASE_ROOT)
read_sdc $::env(BASE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(BASE_SPEF)
sta::worst_slack_cmd max

set corner $::env(BASE_CORNER)

# ------------------------------------------------------------------ reference registers
# The register that the SDC chose for each clock's port budgets
if {![array exists ::clock_arrival::chosen]} {
    fail "the SDC chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set pin $::clock_arrival::chosen($key)
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "no clock arrival at $name"
    }
    puts [format "REFERENCE %s %s %.1f %.1f %s" $corner $clock $early $late $name]
}

# ------------------------------------------------------------------ all sinks
# Rising edge, early and late, over every register and macro clock pin
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set early ""
    set late  ""
    foreach pin [all_registers -clock $name -clock_pins] {
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        if {$pin_early eq "" || $pin_late eq ""} {
            continue
        }
        set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        set late  [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
    }
    if {$early eq ""} {
        fail "no timed sink on $name"
    }
    puts [format "SINKS %s %s %.1f %.1f" $corner $name $early $late]
}

# ------------------------------------------------------------------ tree cells
# Cells of this level whose output carries a clock
set buffers 0
set inverters 0
set gates 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        continue
    }
    switch -glob -- $master {
        BUF*    { incr buffers }
        INV*    { incr inverters }
        ICG*    { incr gates }
    }
}
puts [format "TREE %s %d %d %d" $corner $buffers $inverters $gates]
