# ----------------------------------------------------------------------------
# check_floorplan.tcl    Engine floorplan and scan targets on a database
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ targets
# The specification's 52% holds for the routed engine, within 2 points.
# Placement stays below 50%, leaving room for the tree and repair.
set aspect_min        1.25
set aspect_max        1.35
set util_max_pct      50.0
set util_final_pct    52.0
set util_band_pct     2.0
set keepout_um        1.0
set pin_layers        {M4}
set macro_orient      MY
set max_routing_layer M6
set top_supply_layer  M7
set slvt_max_pct      25.0

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc note {message} {
    puts "  $message"
}

foreach name {CHECK_DB MAX_ROUTING_LAYER SCAN_IN_PORTS SCAN_OUT_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set stage placed
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed final}} {
    puts "FAIL: CHECK_STAGE is $stage, not placed or final"
    exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc_files [glob -nocomplain [file join $root constraints engine_*.sdc]]
if {[info exists ::env(CHECK_SDC_FILES)] && $::env(CHECK_SDC_FILES) ne ""} {
    set sdc_files $::env(CHECK_SDC_FILES)
}
if {![file isfile $::env(CHECK_DB)]} {
    puts "FAIL: no database $::env(CHECK_DB)"
    exit 1
}
puts "stage         $stage, $::env(CHECK_DB)"
source [file join [file dirname [info script]] .. flow engine pin_runs.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

# ============================================================ outline
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$height / $width}]
puts [format "outline       %.3f x %.3f um, aspect %.3f" $width $height $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail [format "aspect %.3f is outside %.2f to %.2f" $aspect $aspect_min $aspect_max]
}

# ============================================================ utilization
set macros    {}
set cells     {}
set cell_area 0.0
set macro_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization   %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $util [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {$stage eq "placed" && $util > $util_max_pct} {
    fail [format "utilization %.1f%% is above %.1f%%" $util $util_max_pct]
}
if {$stage eq "final"} {
    if {abs($util - $util_final_pct) > $util_band_pct} {
        fail [format "routed utilization %.1f%% is outside %.1f%% +- %.1f points" $util $util_final_pct $util_band_pct]
    } else {
        note [format "routed utilization within %.1f%% +- %.1f points" $util_final_pct $util_band_pct]
    }
}
set placed [expr {$unplaced == 0}]

# ============================================================ routing
# Every signal net with two or more pins must carry wires in a final database
if {$stage eq "final"} {
    set open 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL"} {
            incr open
        }
    }
    puts "routing       $open of $nets signal nets without wires"
    if {$open} {
        fail "$open signal nets are not routed"
    }
}

# ============================================================ macros
set keepout [expr {round($keepout_um * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $macro_orient} {
        fail "macro $name is at [$inst getOrient], not $macro_orient"
    }

    # Signal pins must face east, toward the logic.
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pin_x [[$iterm getBBox] xMin]
        }
    }
    set pin_x [lsort -integer $pin_x]
    if {[lindex $pin_x 0] < ([$box xMin] + [$box xMax]) / 2} {
        fail "macro $name has signal pins on its west half"
    }

    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    set inside 0
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells lie within $keepout_um um of macro $name"
    }
    puts [format "macro         %-28s %-16s %s (%s, %s)" $name [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ============================================================ pins
set edge_x   [$die xMax]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_y    {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    set shapes [[lindex $pins 0] getBoxes]
    set shape  [lindex $shapes 0]
    set layer  [[$shape getTechLayer] getName]
    if {$layer ni $pin_layers} {
        fail "port $name is on $layer"
    }
    if {[$shape xMax] != $edge_x} {
        fail "port $name is not on the east edge"
    }
    dict set pin_y $name [expr {([$shape yMin] + [$shape yMax]) / 2}]
}

if {abs([dict get $pin_y clk] - $middle_y) > 0.5 * $dbu} {
    fail "clk sits [um [expr {[dict get $pin_y clk] - $middle_y}]] um off the middle of the edge"
}

# Every run lies wholly north of the next one, bit 0 first.
set previous {}
foreach run $pin_runs {
    set ys {}
    foreach base $run {
        set bits {}
        dict for {name y} $pin_y {
            if {$name eq $base || [regexp "^${base}\\\[(\\d+)\\\]$" $name]} {
                lappend bits [list $name $y]
            }
        }
        if {![llength $bits]} {
            fail "no port of $base"
            continue
        }
        set bits [lsort -dictionary -index 0 $bits]
        set last {}
        foreach bit $bits {
            set y [lindex $bit 1]
            if {$last ne {} && $y >= $last} {
                fail "[lindex $bit 0] is not south of the bit before it"
            }
            if {[llength $ys] && $y >= [lindex $ys end] && $last eq {}} {
                fail "$base does not follow the port before it"
            }
            set last $y
            lappend ys $y
        }
    }
    set north [tcl::mathfunc::max {*}$ys]
    set south [tcl::mathfunc::min {*}$ys]
    if {$previous ne {} && $north >= $previous} {
        fail "run [lindex $run 0] overlaps the run north of it"
    }
    set previous $south
    puts [format "pin run       %-16s %3d pins, y %s to %s" [lindex $run 0] [llength $ys] [um $south] [um $north]]
}

# ============================================================ layers
if {$::env(MAX_ROUTING_LAYER) ne $max_routing_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $max_routing_layer"
}
set supply_top 0
set supply_pins 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set level [[$sbox getTechLayer] getRoutingLevel]
            set supply_top [expr {max($supply_top, $level)}]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] eq $top_supply_layer} {
                    incr supply_pins
                }
            }
        }
    }
}
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
if {$supply_top != $top_level} {
    fail "the grid ends on routing level $supply_top, not on $top_supply_layer"
}
if {$supply_pins == 0} {
    fail "no supply pins on $top_supply_layer"
}
puts "layers        signals to $::env(MAX_ROUTING_LAYER), grid to $top_supply_layer with $supply_pins supply pins"

# ============================================================ threshold voltage
set flavours {L 0 R 0 SL 0}
set logic 0
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr logic
    }
}
set slvt [expr {$logic ? 100.0 * [dict get $flavours SL] / $logic : 0.0}]
puts [format "threshold     LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $logic $slvt]
if {$slvt > $slvt_max_pct} {
    fail [format "SLVT share %.1f%% is above %.1f%%" $slvt $slvt_max_pct]
}

# ============================================================ clock slew
# Clock-pin slew is held to a limit only where an SDC sets one
set limits {}
foreach file $sdc_files {
    if {![file isfile $file]} {
        fail "constraint file $file is missing"
        continue
    }
    set handle [open $file]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*set_max_transition\M} $line] && [regexp -- {-clock_path|get_clocks|all_clocks} $line]} {
            lappend limits "[file tail $file]:$number"
        }
    }
    close $handle
}
# The limit is measured on the routed tree by scripts/clock_slew, at every
# corner and mode. A placed database has no tree to measure.
if {![llength $limits]} {
    puts "clock slew    N/A: no SDC of [join [lmap file $sdc_files { file tail $file }] {, }] sets a clock-path max transition"
} elseif {$stage eq "placed"} {
    puts "clock slew    N/A before the clock tree: limit at [join $limits {, }]"
} elseif {![info exists ::env(CLOCK_SLEW_REPORT)] || ![file isfile $::env(CLOCK_SLEW_REPORT)]} {
    fail "clock slew limit at [join $limits {, }] has no measurement (CLOCK_SLEW_REPORT)"
} else {
    set handle [open $::env(CLOCK_SLEW_REPORT)]
    set verdict [lindex [lsearch -all -inline -regexp [split [read $handle] \n] {^clock_slew: (PASS|FAIL)}] end]
    close $handle
    if {$verdict eq ""} {
        fail "clock slew report $::env(CLOCK_SLEW_REPORT) holds no verdict"
    } elseif {![string match "clock_slew: PASS*" $verdict]} {
        fail "clock slew limit at [join $limits {, }]: $verdict"
    } else {
        puts "clock slew    $verdict"
    }
}

# ============================================================ scan chains
set plain 0
set scan  {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFFHQN* $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        dict set scan [$cell getName] 0
    }
}
if {$plain} {
    fail "$plain plain flops are left out of scan"
}

# Next stops on a net: scan inputs and scan outputs, looking through
# buffers and inverters, with the number of inversions on the way.
proc stops {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::env(SCAN_OUT_PORTS)} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop [$inst getName] $inversions]
        } elseif {[regexp {^(BUF|INV|HB)} $master kind]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                set step [expr {$kind eq "INV" ? 1 : 0}]
                lappend found {*}[stops [$out getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set linked 0
dict for {name count} $scan {
    set si [[$block findInst $name] findITerm SI]
    if {[$si getNet] ne "NULL"} {
        incr linked
    }
}
if {$linked == 0 && !$placed} {
    note "chains       not stitched yet in this database"
} else {
    set lengths {}
    foreach in_port $::env(SCAN_IN_PORTS) out_port $::env(SCAN_OUT_PORTS) {
        set bterm [$block findBTerm $in_port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "scan port $in_port is missing or open"
            continue
        }
        set net    [$bterm getNet]
        set length 0
        set invert 0
        set end    {}
        set clocks {}
        while {1} {
            set next [stops $net $invert]
            if {[llength $next] != 1} {
                fail "chain from $in_port branches or stops after $length flops: $next"
                break
            }
            lassign [lindex $next 0] kind name invert
            if {$kind eq "port"} {
                set end $name
                break
            }
            if {[dict get $scan $name]} {
                fail "flop $name is in two chains"
                break
            }
            dict set scan $name 1
            incr length
            incr invert
            set inst [$block findInst $name]
            dict set clocks [clock_root $inst] 1
            set net [[$inst findITerm QN] getNet]
        }
        if {$end ne {} && $end ne $out_port} {
            fail "chain from $in_port ends at $end, not $out_port"
        }
        if {[dict size $clocks] > 1} {
            fail "chain from $in_port mixes clocks [dict keys $clocks]"
        }
        lappend lengths $length
        puts [format "chain         %-12s to %-12s %5d flops on %s, scan_out %s" $in_port $out_port $length \
            [dict keys $clocks] [expr {$invert % 2 ? "inverted" : "true"}]]
    }
    set missing 0
    dict for {name used} $scan {
        if {!$used} {
            incr missing
        }
    }
    if {$missing} {
        fail "$missing scan flops are on no chain"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths $lengths are not balanced"
    }
}

# ============================================================ verdict
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
