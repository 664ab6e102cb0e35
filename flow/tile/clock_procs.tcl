# ----------------------------------------------------------------------------
# clock_procs.tcl        Clock buffers and arrival measures of the tile
# ----------------------------------------------------------------------------

# ORFS sources the hooks inside a procedure, so these procedures fetch the
# block themselves.

# ------------------------------------------------------------------ buffers
# Centres an instance on (x, y) um, or as near as a row allows, on the
# site grid. The detailed placer settles overlaps later.
proc place_near {inst x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set x [expr {round($x * $dbu) - $width / 2}]
    set y [expr {round($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set column [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set column [expr {[$box xMin] + round(double($column - [$box xMin]) / $site) * $site}]
        set distance [expr {abs($column - $x) + abs([$box yMin] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row $column]
        }
    }
    lassign $best distance row column
    $inst setOrient [$row getOrient]
    $inst setLocation $column [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# A buffer at (x, y) um takes the given input pins onto its output net and
# joins their former net with its input. Buffer and net share the name,
# with a prefix each.
proc add_buffer {name master_name x y loads} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set input  [[lindex $loads 0] getNet]
    foreach load $loads {
        if {[$load getNet] ne $input} {
            utl::error FLW 1152 "loads of $name sit on different nets"
        }
    }
    set inst   [odb::dbInst_create $block $master ${name}_buf]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_near $inst $x $y
    return $inst
}

proc input_of {inst} {
    return [$inst findITerm A]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $iterms]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Takes a buffer out again and rejoins its loads to its input net.
proc drop_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ------------------------------------------------------------------ clock sinks
# The tap nets that cts_pre.tcl builds, by clock.
proc clock_taps {} {
    return {
        clk  {clk_spine_registers clk_spine_gates}
        hclk {hclk_registers hclk_gates}
    }
}

# Register clock pins below a net, through clock buffers, inverters and
# clock gates.
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------ arrival
# Arrivals are read from the timing graph, which is brought up to date
# first.
proc update_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

# Mean of the early and the late arrival of a rising clock edge at a pin in
# one scene, in ps.
proc clock_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> name] && $name eq $scene} {
                lappend times [$path arrival]
            }
        }
        $paths finish
        if {![llength $times]} {
            utl::error FLW 1161 "no clock arrival at [sta::get_full_name $pin] in $scene"
        }
        lappend bounds [tcl::mathfunc::$side {*}$times]
    }
    return [sta::time_sta_ui [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]]
}

proc mean_arrival {pins scene} {
    update_arrivals
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The engine view's clock insertion at a scene, in ps: the mean of its
# shortest and longest clock tree path for a rising edge.
proc engine_insertion {scene} {
    set view {}
    foreach lib $::env([string toupper $scene]_LIB_FILES) {
        if {[string match *ldpc_engine_*.lib $lib]} {
            set view $lib
        }
    }
    if {$view eq {}} {
        utl::error FLW 1162 "no engine view among the $scene Liberty files"
    }
    set file [open $view]
    set text [read $file]
    close $file
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 1163 "no $kind clock tree path in $view"
        }
        lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Clock pins of the engines, as STA pins.
proc engine_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [sta::find_pin "[$inst getName]/clk"]
        }
    }
    return $pins
}

# ------------------------------------------------------------------ report
# Mean register arrival below each tap net, and at each engine's registers
# as its clock pin's arrival plus the view's insertion.
proc report_clock_arrival {} {
    update_arrivals
    set scenes [lsort -unique [concat $::env(CORNERS)]]
    puts [format "%-24s %s" "clock arrival (ps)" [join [lmap scene $scenes {format %9s $scene}] ""]]
    dict for {clock nets} [clock_taps] {
        foreach net_name $nets {
            set pins [registers_below [[ord::get_db_block] findNet $net_name]]
            puts [format "%-24s %s  %d registers" $net_name \
                [join [lmap scene $scenes {format %9.1f [mean_arrival $pins $scene]}] ""] [llength $pins]]
        }
    }
    foreach pin [engine_clock_pins] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        puts [format "%-24s %s  pin %s" "$name registers" \
            [join [lmap scene $scenes {format %9.1f [expr {[clock_arrival $pin $scene] + [engine_insertion $scene]}]}] ""] \
            [join [lmap scene $scenes {format %.1f [clock_arrival $pin $scene]}] " / "]]
    }
}
