# ----------------------------------------------------------------------------
# input_limit.tcl        Input transition limit of the engine view
# ----------------------------------------------------------------------------

# The tile may drive an engine input at any slew up to the limit, so setup
# constraints are written at the limit and hold constraints at an ideal
# edge, and every data input of the view carries the limit as its
# max_transition for the tile's repair and sign-off to meet.
set ::view_input_limit 60

# Inputs that the SDC holds by case analysis (test_mode) are never timed
# as data, so the view has no arc to keep valid for them and they carry no
# limit.
proc limited_inputs {sdc} {
    set held {}
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> name]} {
            lappend held [string trim $name]
        }
    }
    close $file
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $held} {
            lappend ports $port
        }
    }
    return $ports
}

proc limit_view_inputs {sdc} {
    set ports [limited_inputs $sdc]
    set_input_transition -max $::view_input_limit $ports
    set_input_transition -min 0 $ports
}

# Adds the limit to every limited input pin of a written view
proc write_input_limits {path sdc} {
    set inputs {}
    foreach port [limited_inputs $sdc] {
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
