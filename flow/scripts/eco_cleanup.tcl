# ----------------------------------------------------------------------------
# eco_cleanup.tcl        Rule check and local reroute after an ECO route
# ----------------------------------------------------------------------------

# The router holds unchanged nets as special wires, with obstruction copies
# near the nets it routes (eco_hold_wires.tcl). The check step runs the
# router's own checker with every net ordinary over the area of the nets
# that were routed. The repair step routes again, with every net near a
# marker released from the held metal. Each step runs in a session of its
# own: a check_drc leaves the router's copy of the design behind with every
# net ordinary, as pin_access does.
set script [file normalize [info script]]

# ------------------------------------------------------------------ rounds
# The driver checks the routed database, and while markers remain and
# rounds are left, repairs and checks again. It stops the stage if any
# marker is left at the end.
if {$::env(ECO_CLEANUP_STEP) eq "rounds"} {
    set dir    $::env(ECO_CLEANUP_DIR)
    set rounds $::env(ECO_CLEANUP_ROUNDS)
    file mkdir $dir

    proc side_step {step in args} {
        exec env ECO_CLEANUP_STEP=$step ECO_CLEANUP_IN=$in {*}$args \
            openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) $::script \
            >@ stdout 2>@ stderr
    }

    proc marker_count {file} {
        set stream [open $file.count]
        set count [string trim [read $stream]]
        close $stream
        if {![string is integer -strict $count]} {
            utl::error FLW 1344 "no marker count in $file.count"
        }
        return $count
    }

    # Each round releases the nets within a wider radius of its markers. On
    # run E10 the markers of one spot moved between held neighbours for
    # three rounds at a radius of 0.
    set radius_start 0.0
    if {[info exists ::env(ECO_CLEANUP_RADIUS)] && $::env(ECO_CLEANUP_RADIUS) ne ""} {
        set radius_start $::env(ECO_CLEANUP_RADIUS)
    }
    set radius_step 0.3
    if {[info exists ::env(ECO_CLEANUP_RADIUS_STEP)] && $::env(ECO_CLEANUP_RADIUS_STEP) ne ""} {
        set radius_step $::env(ECO_CLEANUP_RADIUS_STEP)
    }

    set current $::env(ECO_CLEANUP_IN)
    set nets    $dir/nets_0.txt
    file delete -force $nets
    side_step check $current ECO_CLEANUP_NETS=$nets ECO_CLEANUP_MARKERS=$dir/markers_0.txt
    set count [marker_count $dir/markers_0.txt]
    set best [list $count 0 $current]
    set round 0
    while {$count > 0 && $round < $rounds} {
        incr round
        set previous [expr {$round - 1}]
        set routed $dir/eco_clean_$round.odb
        set radius [expr {$radius_start + $previous * $radius_step}]
        side_step repair $current ECO_CLEANUP_OUT=$routed \
            ECO_CLEANUP_NETS=$nets ECO_CLEANUP_NEXT=$dir/nets_$round.txt \
            ECO_CLEANUP_MARKERS=$dir/markers_$previous.txt ECO_CLEANUP_RADIUS=$radius
        set current $routed
        set nets    $dir/nets_$round.txt
        side_step check $current ECO_CLEANUP_NETS=$nets ECO_CLEANUP_MARKERS=$dir/markers_$round.txt
        set count [marker_count $dir/markers_$round.txt]
        utl::info FLW 1345 "cleanup round $round leaves $count markers"
        if {$count < [lindex $best 0]} {
            set best [list $count $round $current]
        }
    }
    # Markers left after the last round stop the stage. On run E10 the four
    # corner-spacing markers left to the sign-off failed its routing check,
    # and one of them the tile's drc (M3.S.6).
    if {$count > 0} {
        lassign $best count round current
        utl::error FLW 1343 "$count markers left on routed nets after $rounds cleanup rounds,\
            fewest after round $round, see $dir/markers_$round.txt"
    }
    file copy -force $current $::env(ECO_CLEANUP_OUT)
    utl::info FLW 1346 "routed nets clean after $round cleanup rounds"
    exit
}

read_db $::env(ECO_CLEANUP_IN)
source [file join [file dirname $script] eco_hold_wires.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ shapes
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set path_itr   [odb::new_dbWirePathItr]
    set path       [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            lappend boxes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# ------------------------------------------------------------------ net lists
# The list file names every net that the stage has routed so far.
proc read_names {file} {
    set names {}
    if {[file exists $file]} {
        set stream [open $file]
        foreach name [split [read $stream] "\n"] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $stream
    }
    return $names
}

proc write_names {file names} {
    set stream [open $file w]
    foreach name [lsort [dict keys $names]] {
        puts $stream $name
    }
    close $stream
}

set routed_list $::env(ECO_CLEANUP_NETS)
set routed [read_names $routed_list]
if {[dict size $routed] == 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
            dict set routed [$net getName] 1
        }
    }
    write_names $routed_list $routed
}
if {[dict size $routed] == 0} {
    utl::error FLW 1330 "no routed nets to check in $::env(ECO_CLEANUP_IN)"
}

set marker_file $::env(ECO_CLEANUP_MARKERS)

# ------------------------------------------------------------------ check
if {$::env(ECO_CLEANUP_STEP) eq "check"} {
    # One box a net, half a micron around its wire, or one a shape for a
    # long net. Boxes that lie close are merged up to 400 um2, since each
    # check_drc call costs about 3 s before its area, and its memory grows
    # with the area.
    set margin [expr {round(0.5 * $dbu)}]
    set square [expr {double($dbu) * $dbu}]
    set boxes {}
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 1331 "routed net $name is not in the design"
        }
        set shapes [wire_boxes $net]
        if {[llength $shapes] == 0} {
            utl::error FLW 1332 "routed net $name has no wire"
        }
        set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
        foreach shape $shapes {
            lassign $shape layers sx0 sy0 sx1 sy1
            set x0 [expr {min($x0, $sx0)}]
            set y0 [expr {min($y0, $sy0)}]
            set x1 [expr {max($x1, $sx1)}]
            set y1 [expr {max($y1, $sy1)}]
        }
        if {double($x1 - $x0) * ($y1 - $y0) <= 100.0 * $square} {
            lappend boxes [grow [list $x0 $y0 $x1 $y1] $margin]
        } else {
            foreach shape $shapes {
                lappend boxes [grow [lrange $shape 1 4] $margin]
            }
        }
    }

    set slack   [expr {50.0 * $square}]
    set largest [expr {400.0 * $square}]
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                set ux0 [expr {min($ax0, $bx0)}]
                set uy0 [expr {min($ay0, $by0)}]
                set ux1 [expr {max($ax1, $bx1)}]
                set uy1 [expr {max($ay1, $by1)}]
                set union [expr {double($ux1 - $ux0) * ($uy1 - $uy0)}]
                set parts [expr {double($ax1 - $ax0) * ($ay1 - $ay0) + double($bx1 - $bx0) * ($by1 - $by0)}]
                if {$union <= $parts + $slack && $union <= $largest} {
                    set boxes [lreplace $boxes $j $j]
                    lset boxes $i [list $ux0 $uy0 $ux1 $uy1]
                    set merged 1
                }
            }
        }
    }

    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    utl::info FLW 1333 [format "checking %d routed nets in %d boxes, %.0f um2" \
        [dict size $routed] [llength $boxes] $area]

    # Each marker is kept once, whichever boxes found it.
    set report_file $marker_file.part
    set markers {}
    set checked 0
    foreach box $boxes {
        file delete -force $report_file
        drt::check_drc -box $box -output_file $report_file
        if {![file exists $report_file]} {
            utl::error FLW 1334 "check_drc wrote no report for box $box"
        }
        incr checked
        set stream [open $report_file]
        set text [read $stream]
        close $stream
        set type ""
        foreach line [split $text "\n"] {
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                set sources {}
            } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                           $line -> mx0 my0 mx1 my1 layer]} {
                if {$type eq ""} {
                    utl::error FLW 1335 "check_drc marker without type: $line"
                }
                dict set markers [list $type $layer $mx0 $my0 $mx1 $my1] $sources
                set type ""
            } elseif {[string trim $line] ne ""} {
                utl::error FLW 1336 "check_drc report line not understood: $line"
            }
        }
    }
    file delete -force $report_file

    # Markers between unchanged nets are the routed database's own and are
    # only counted. A marker counts against the stage when a routed net is
    # one of its sources.
    set stream [open $marker_file w]
    set own 0
    set old 0
    dict for {marker sources} $markers {
        set ours 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                if {[dict exists $routed $name]} {
                    set ours 1
                }
            }
        }
        if {$ours} {
            puts $stream [list {*}$marker $sources]
            utl::info FLW 1337 "marker [lindex $marker 0] on [lindex $marker 1] at\
                [lrange $marker 2 3] um: $sources"
            incr own
        } else {
            incr old
        }
    }
    close $stream
    utl::info FLW 1339 "$own markers on routed nets, $old between unchanged nets,\
        $checked boxes checked"
    set stream [open $marker_file.count w]
    puts $stream $own
    close $stream
    exit
}

# ------------------------------------------------------------------ release
# Every net that a marker names, and every ordinary net with metal within
# ECO_CLEANUP_RADIUS of a marker, is routed again. A held net gets guides
# over the gcells around its wire, so the router keeps close to its
# original path. A wider release was tried: 1 um took 189 nets, whose
# reroute left 27 new markers against held metal.
set radius 0
if {[info exists ::env(ECO_CLEANUP_RADIUS)]} {
    set radius [expr {round($::env(ECO_CLEANUP_RADIUS) * $dbu)}]
}
# A long net that the stage has not routed stays held, and the short nets
# beside it move instead. On run E10 a held net of 25 um, released for
# a marker, came back with new markers along its whole length.
set long_span [expr {15 * $dbu}]
proc wire_span {shapes} {
    if {![llength $shapes]} {
        return 0
    }
    lassign [lrange [lindex $shapes 0] 1 4] x0 y0 x1 y1
    foreach shape $shapes {
        lassign [lrange $shape 1 4] sx0 sy0 sx1 sy1
        set x0 [expr {min($x0, $sx0)}]
        set y0 [expr {min($y0, $sy0)}]
        set x1 [expr {max($x1, $sx1)}]
        set y1 [expr {max($y1, $sy1)}]
    }
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}
proc is_long {name} {
    if {[dict exists $::routed $name]} {
        return 0
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[wire_span [wire_boxes $net]] > $::long_span}]
}

set areas {}
set named {}
set long_nets {}
set stream [open $marker_file]
foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line type layer mx0 my0 mx1 my1 sources
    lappend areas [grow [list [expr {round($mx0 * $dbu)}] [expr {round($my0 * $dbu)}] \
                              [expr {round($mx1 * $dbu)}] [expr {round($my1 * $dbu)}]] $radius]
    set short {}
    set long {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
            if {[is_long $name]} {
                lappend long $name
            } else {
                lappend short $name
            }
        }
    }
    foreach name [expr {[llength $short] ? $short : $long}] {
        dict set named $name 1
    }
}
close $stream
if {[llength $areas] == 0} {
    utl::error FLW 1340 "no markers to repair in $marker_file"
}

set released {}
set shapes_of {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set shapes [wire_boxes $net]
    set near [dict exists $named $name]
    # A clock net keeps its metal unless the stage routed it already.
    if {[$net getSigType] eq "CLOCK" && ![dict exists $routed $name]} {
        continue
    }
    if {!$near && ![dict exists $routed $name] && [wire_span $shapes] > $long_span} {
        continue
    }
    foreach shape $shapes {
        if {$near} {
            break
        }
        foreach area $areas {
            if {[overlaps [lrange $shape 1 4] $area]} {
                set near 1
                break
            }
        }
    }
    if {$near} {
        dict set released $name 1
        dict set shapes_of $name $shapes
    }
}

set gcell 570
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set steps [$grid getGridX]
    if {[llength $steps] > 1} {
        set gcell [expr {[lindex $steps 1] - [lindex $steps 0]}]
    }
}
set die [$block getDieArea]
set min_level [$block getMinRoutingLayer]

proc gcell_box {x0 y0 x1 y1} {
    set g $::gcell
    set gx0 [expr {max([$::die xMin], ($x0 / $g - 1) * $g)}]
    set gy0 [expr {max([$::die yMin], ($y0 / $g - 1) * $g)}]
    set gx1 [expr {min([$::die xMax], ($x1 / $g + 2) * $g)}]
    set gy1 [expr {min([$::die yMax], ($y1 / $g + 2) * $g)}]
    return [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
}

set guided 0
set guides 0
dict for {name shapes} $shapes_of {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
        foreach shape $shapes {
            lassign $shape layers x0 y0 x1 y1
            if {[llength $layers] == 2} {
                lassign $layers bottom top
                set cx [expr {($x0 + $x1) / 2}]
                set cy [expr {($y0 + $y1) / 2}]
                odb::dbGuide_create $net $bottom $top [gcell_box $cx $cy $cx $cy] 0
                odb::dbGuide_create $net $top $bottom [gcell_box $cx $cy $cx $cy] 0
                incr guides 2
            } else {
                set layer [lindex $layers 0]
                if {[$layer getRoutingLevel] >= $min_level} {
                    odb::dbGuide_create $net $layer $layer [gcell_box $x0 $y0 $x1 $y1] 0
                    incr guides
                }
            }
        }
        incr guided
    }
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 1341 "[dict size $released] nets released near [llength $areas] markers,\
    $guided of them held until now ($guides guides made)"

# Routed nets away from the markers are held like every other net.
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $released [$net getName]]} {
        $net clearGuides
    }
}

# ------------------------------------------------------------------ route
set held [eco_hold_wires $block $released]

proc env_args {pairs} {
    set args {}
    foreach {name flag} $pairs {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            lappend args $flag $::env($name)
        }
    }
    return $args
}
set route_args [env_args {dbProcessNode                -db_process_node
                          OR_SEED                      -or_seed
                          OR_K                         -or_k
                          VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer
                          VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer
                          REPAIR_PDN_VIA_LAYER         -repair_pdn_vias
                          DETAILED_ROUTE_END_ITERATION -droute_end_iter}]
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN) eq "1"} {
    lappend route_args -disable_via_gen
}
set drc_report [file rootname $::env(ECO_CLEANUP_OUT)].drc
file delete -force $drc_report
detailed_route -no_pin_access -output_drc $drc_report -verbose 1 {*}$route_args
eco_release_wires $held

if {![design_is_routed -verbose]} {
    utl::error FLW 1342 "nets left unrouted after the local reroute"
}

# The next check covers only the nets routed here. Markers between nets
# routed earlier were checked before, and that metal has not changed.
write_names $::env(ECO_CLEANUP_NEXT) $released
write_db $::env(ECO_CLEANUP_OUT)
