# ----------------------------------------------------------------------------
# pins.tcl               Engine pin plan on the east edge
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_runs.tcl]

set run_gap   4
set clock_gap 2

set block [ord::get_db_block]

# ------------------------------------------------------------------ slot list
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

set slots {}
foreach run $pin_runs {
    if {[llength $slots]} {
        lappend slots {*}[lrepeat $run_gap {}]
    }
    foreach base $run {
        set bits {}
        foreach port $ports {
            if {$port eq $base || [regexp "^${base}\\\[\\d+\\\]$" $port]} {
                lappend bits $port
            }
        }
        if {![llength $bits]} {
            utl::error FLW 901 "pin plan names $base, which the netlist lacks"
        }
        foreach bit [lsort -dictionary $bits] {
            lappend slots $bit
        }
    }
}

set middle [expr {[llength $slots] / 2}]
set clock_slots [concat [lrepeat $clock_gap {}] clk {} rst_n [lrepeat $clock_gap {}]]
set slots [linsert $slots $middle {*}$clock_slots]

set placed [lsearch -all -inline -not -exact $slots {}]
if {[llength $placed] != [llength $ports] || [llength [lsort -unique $placed]] != [llength $ports]} {
    utl::error FLW 902 "pin plan covers [llength [lsort -unique $placed]] of [llength $ports] signal ports"
}

# ------------------------------------------------------------------ positions
# Six M4 tracks a slot. Every y is a track, counted from the clock.
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set track     [expr {round(0.048 * $dbu)}]
set offset    [expr {round(0.012 * $dbu)}]
set pitch     [expr {6 * $track}]
set clock_y   [expr {$offset + round(([$die yMax] / 2.0 - $offset) / $track) * $track}]
set clock_idx [lsearch -exact $slots clk]
set east_x    [expr {[$die xMax] / double($dbu)}]

set top_y    [expr {$clock_y + $clock_idx * $pitch}]
set bottom_y [expr {$clock_y - ([llength $slots] - 1 - $clock_idx) * $pitch}]
if {$top_y > [$die yMax] - 2 * $dbu || $bottom_y < [$die yMin] + 2 * $dbu} {
    utl::error FLW 903 "pin plan runs past the edge ([expr {$bottom_y / double($dbu)}] to [expr {$top_y / double($dbu)}] um)"
}

set index 0
foreach name $slots {
    if {$name ne {}} {
        set y [expr {($clock_y + ($clock_idx - $index) * $pitch) / double($dbu)}]
        place_pin -pin_name $name -layer M4 -location [list $east_x $y] -pin_size {0.240 0.024} \
            -force_to_die_boundary
    }
    incr index
}

utl::info FLW 904 "placed [llength $placed] pins on the east edge, clk at [expr {$clock_y / double($dbu)}] um"
