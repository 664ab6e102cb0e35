# ----------------------------------------------------------------------------
# input_limit.tcl        Input transition limit of the engine view
# ----------------------------------------------------------------------------

# The tile may drive an engine input at any slew up to the limit, so setup
# constraints are written at the limit and hold constraints at an ideal
# edge, and every data input of the view carries the limit as its
# max_transition for the tile's repair and sign-off to meet.
set ::view_input_limit 60

proc limit_view_inputs {} {
    set_input_transition -max $::view_input_limit [all_inputs -no_clocks]
    set_input_transition -min 0 [all_inputs -no_clocks]
}

# Adds the limit to every data input pin of a written view
proc write_input_limits {path} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        dict set inputs [get_full_name $port] 1
    }

    set source [open $path]
    set lines [split [read $source] \n]
    close $source

    set output {}
    set pin ""
    set limited 0
    foreach line $lines {
        lappend output $line
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            if {[dict exists $inputs $pin]} {
                lappend output "${indent}max_transition : $::view_input_limit;"
                incr limited
            }
            set pin ""
        }
    }
    if {$limited != [dict size $inputs]} {
        utl::error FLW 1141 "$path: limit written on $limited of [dict size $inputs] data inputs"
    }

    set target [open $path w]
    puts -nonewline $target [join $output \n]
    close $target
    return $limited
}
