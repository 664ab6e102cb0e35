# ----------------------------------------------------------------------------
# handoff_sdc.tcl        Self-contained SDC of one mode and corner
# ----------------------------------------------------------------------------

set design $::env(VIEWS_DESIGN)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set target $::env(VIEWS_TARGET)
set raw    $::env(VIEWS_WORK)/[file rootname [file tail $target]].raw.sdc

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------ project constraints
# Read as the sign-off reads them: after the tree, from the project's root,
# with clocks propagated and on-chip variation.
set ::clock_tree_built 1
cd $::env(VIEWS_ROOT)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The SDC asked for clock arrivals before its set_load, so the nets are
# annotated again.
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------ reference arrivals
# Each budget counts from one register's clock pin, chosen by the project
# SDC. Its early and late arrivals of the rising edge at this corner take
# the pin's place in the hand-off SDC.
proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
    if {$found eq ""} {
        utl::error FLW 1141 "no clock arrival at [get_full_name $pin]"
    }
    return $found
}

# Arrivals are found anew once the parasitics are read again
sta::worst_slack_cmd max
set references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock name
        set pin $::clock_arrival::chosen($key)
        dict set references $name [list $clock [arrival $pin min] [arrival $pin max]]
    }
}

# Under set_max_delay -ignore_clock_latency the timer leaves a reference
# pin's arrival out of an output delay. Where every setup path to a port
# against the delay's clock falls under such a bound, the number keeps the
# budget alone. A port with both kinds of path keeps the arrival, which
# gives its bounded paths that much more slack than the sign-off.
set mixed {}
proc bound_alone {ports clock} {
    if {![regexp {^\[get_ports \{([^\}]*)\}\]$} $ports -> name]} {
        utl::error FLW 1146 "output delay on more than one port: $ports"
    }
    set bounded 0
    set checked 0
    foreach end [find_timing_paths -path_delay max -to [get_ports $name] -group_path_count 1000 -endpoint_path_count 1000] {
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} {
            continue
        }
        if {[$end is_path_delay]} {
            incr bounded
        } else {
            incr checked
        }
    }
    if {$bounded && $checked} {
        lappend ::mixed "$name ($clock)"
        utl::warn FLW 1147 "$name has paths against $clock both under a path delay and not"
        return 0
    }
    return [expr {$bounded > 0}]
}

# ------------------------------------------------------------------ hand-off SDC
write_sdc -no_timestamp -digits 4 $raw

proc value {number} {
    format %.4f $number
}

set source [open $raw]
set lines  {}
set moved  0
set kept   0
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command delay before name after]} {
        if {[string match *-reference_pin* $line]} {
            utl::error FLW 1142 "reference pin not understood: $line"
        }
        lappend lines $line
        continue
    }
    if {![dict exists $references $name]} {
        utl::error FLW 1143 "$name is not a reference pin that the SDC chose"
    }
    lassign [dict get $references $name] clock early late

    # A line without -min or -max stands for both
    set words [regsub -all { -(min|max)\M} $before {}]
    set given {}
    foreach side {-min -max} {
        if {[regexp "(^| )${side}( |\$)" $before]} {
            lappend given $side
        }
    }
    if {![llength $given]} {
        set given {-min -max}
    }
    foreach side $given {
        if {$command eq "set_input_delay"} {
            set shifted [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } else {
            set shifted [expr {$delay - ($side eq "-max" ? $late : $early)}]
        }
        if {$command eq "set_output_delay" && $side eq "-max" && [bound_alone $after $clock]} {
            set shifted $delay
            incr kept
        }
        lappend lines "$command [value $shifted] $words $side $after"
    }
    incr moved
}
close $source
if {![dict size $references] && $moved} {
    utl::error FLW 1144 "port delays with a reference pin, but no pin was chosen"
}

# One command for every group of ports that share all other arguments
set groups {}
set order  {}
foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]*)\}\]$} \
            $line -> command words port]} {
        set key "$command $words"
        if {![dict exists $groups $key]} {
            lappend order [list group $key]
        }
        dict lappend groups $key $port
    } else {
        lappend order [list line $line]
    }
}
set lines {}
foreach entry $order {
    lassign $entry kind text
    if {$kind eq "line"} {
        lappend lines $text
        continue
    }
    set ports [dict get $groups $text]
    set rows {}
    for {set at 0} {$at < [llength $ports]} {incr at 6} {
        lappend rows "    [join [lrange $ports $at [expr {$at + 5}]] { }]"
    }
    lappend lines "$text \[get_ports \{ \\\n[join $rows " \\\n"] \\\n\}\]"
}

# The timer writes the derates of library cells in no fixed order, which a
# rebuild must not change (run E13 against run E12)
set positions {}
set derates   {}
for {set at 0} {$at < [llength $lines]} {incr at} {
    if {[string match {set_timing_derate *get_lib_cells*} [lindex $lines $at]]} {
        lappend positions $at
        lappend derates [lindex $lines $at]
    }
}
foreach at $positions line [lsort $derates] {
    lset lines $at $line
}

set banner [string repeat - 76]
set output [open $target w]
puts $output "# $banner"
puts $output [format "# %-28s %s" [file tail $target] "Hand-off constraints, $mode at $corner"]
puts $output "# $banner"
puts $output "# Generated by make views (scripts/views/handoff_sdc.tcl) from $::env(VIEWS_RUN),"
puts $output "# [file tail $::env(VIEWS_SDC)] and the extracted parasitics of this corner. Do not edit."
puts $output "#"
puts $output "# Port delays count from the clock edge at the port. Each holds the budget"
puts $output "# and the clock arrival at the register that the budget refers to, added"
puts $output "# to an input delay and taken from an output delay, early for -min and"
puts $output "# late for -max, as the sign-off's timer counts a reference pin (ps):"
puts $output "#"
puts $output [format "#   %-6s %-56s %8s %8s" clock "reference pin" early late]
dict for {name figures} $references {
    lassign $figures clock early late
    puts $output [format "#   %-6s %-56s %8.1f %8.1f" $clock $name $early $late]
}
if {![dict size $references]} {
    puts $output "#   none, the budgets count from the ideal clock edge"
}
if {$kept} {
    puts $output "#"
    puts $output "# $kept output delays bound only paths under set_max_delay -ignore_clock_latency"
    puts $output "# and hold the budget alone, since the timer leaves the arrival out there."
}
if {[llength $mixed]} {
    puts $output "#"
    puts $output "# These ports also have such paths, whose setup slack here exceeds the"
    puts $output "# sign-off's by the late arrival: [join $mixed {, }]"
}
puts $output ""
puts $output "set_units -time ps -capacitance fF"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
foreach line $lines {
    puts $output $line
}
close $output

utl::info FLW 1145 "wrote $target: [llength $lines] commands, $moved port delays moved off [dict size $references] reference pins, $kept under a path delay"
