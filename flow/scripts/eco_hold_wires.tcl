# ----------------------------------------------------------------------------
# eco_hold_wires.tcl     Fixed copies of routed wires around an ECO route
# ----------------------------------------------------------------------------

# While a net is special and carries its own shapes as special wires, the
# router sees them as fixed metal and never takes the net up. The router
# still deletes the ordinary wire of every net when it writes back, so the
# wire is detached meanwhile and attached again on release, patches and all.
#
# The router does not judge corner spacing against special wires, and on
# run E13 it put nine via pads and patches 18.0 to 18.3 nm corner to corner
# from held via pads (20 nm on M2 and M3). Held metal near the guides of the
# nets to be routed is therefore laid down a second time as obstructions,
# whose corners the router does judge. The stage still checks its result
# with every net ordinary (eco_cleanup.tcl).

# ------------------------------------------------------------------ patches
# The wire path iterator skips the router's RECT patches, so they are read
# from the wire's opcodes. A patch holds four offsets from the last point of
# its path, on the layer of that path.
proc eco_wire_patches {wire layers vias} {
    set patches {}
    set layer ""
    set x 0
    set y 0
    set count [$wire length]
    # Opcodes: 0 path, 1 short, 2 junction, 4 x, 5 y, 7 via, 8 tech via,
    # 13 virtual wire, 14 rect with three operands after it
    for {set i 0} {$i < $count} {incr i} {
        set data [$wire getData $i]
        switch [expr {[$wire getOpcode $i] & 31}] {
            0 {
                set layer [dict get $layers $data]
            }
            1 - 2 - 7 - 13 {
                set layer ""
            }
            4 {
                set x $data
            }
            5 {
                set y $data
            }
            8 {
                set via [dict get $vias $data]
                if {$layer eq [$via getBottomLayer]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
            }
            14 {
                if {$layer eq ""} {
                    utl::error FLW 1323 "patch of net [[$wire getNet] getName] without a layer"
                }
                set x0 [expr {$x + $data}]
                set y0 [expr {$y + [$wire getData [expr {$i + 1}]]}]
                set x1 [expr {$x + [$wire getData [expr {$i + 2}]]}]
                set y1 [expr {$y + [$wire getData [expr {$i + 3}]]}]
                lappend patches [list $layer $x0 $y0 $x1 $y1]
                incr i 3
            }
        }
    }
    return $patches
}

# ------------------------------------------------------------------ merge
# Shapes of one net on one layer that share a track are joined, so that a
# wire end inside a via pad makes no corner of its own.
proc eco_merge_boxes {boxes} {
    set count -1
    while {[llength $boxes] != $count} {
        set count [llength $boxes]
        foreach axis {x y} {
            set tracks {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$axis eq "x"} {
                    dict lappend tracks [list $y0 $y1] [list $x0 $x1]
                } else {
                    dict lappend tracks [list $x0 $x1] [list $y0 $y1]
                }
            }
            set boxes {}
            dict for {track spans} $tracks {
                lassign $track low high
                set spans [lsort -integer -index 0 $spans]
                lassign [lindex $spans 0] start end
                foreach span [lrange $spans 1 end] {
                    lassign $span next_start next_end
                    if {$next_start <= $end} {
                        set end [expr {max($end, $next_end)}]
                        continue
                    }
                    lappend boxes [expr {$axis eq "x" ? [list $start $low $end $high] : [list $low $start $high $end]}]
                    lassign $span start end
                }
                lappend boxes [expr {$axis eq "x" ? [list $start $low $end $high] : [list $low $start $high $end]}]
            }
        }
    }
    return $boxes
}

proc eco_near_any {near step boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
            for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
                if {[dict exists $near $i,$j]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------ hold
proc eco_hold_wires {block changed} {
    set tech [[$block getDb] getTech]
    set layers {}
    foreach layer [$tech getLayers] {
        dict set layers [$layer getId] $layer
    }
    set vias {}
    foreach via [$tech getVias] {
        dict set vias [$via getId] $via
    }

    # Gcells under the guides of the nets to be routed, one gcell wider
    set step 570
    set grid [$block getGCellGrid]
    if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
        set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    }
    set near {}
    dict for {name flag} $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set i [expr {[$box xMin] / $step - 1}]} {$i <= [$box xMax] / $step + 1} {incr i} {
                for {set j [expr {[$box yMin] / $step - 1}]} {$j <= [$box yMax] / $step + 1} {incr j} {
                    dict set near $i,$j 1
                }
            }
        }
    }

    set held    {}
    set boxes   0
    set patched 0
    set obstructions {}
    set path_itr   [odb::new_dbWirePathItr]
    set path       [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }

        # Special copy
        set swire [odb::dbSWire_create $net ROUTED]
        set metal {}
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
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    odb::dbSBox_create $swire $via $x $y NONE
                    foreach via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {[$layer getType] eq "ROUTING"} {
                            dict lappend metal $layer [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                        }
                    }
                } else {
                    set layer [$shape getTechLayer]
                    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                    dict lappend metal $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                incr boxes
            }
        }
        foreach patch [eco_wire_patches $wire $layers $vias] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            dict lappend metal $layer [list $x0 $y0 $x1 $y1]
            incr patched
        }

        # Obstruction copy near the routed nets
        dict for {layer shapes} $metal {
            if {![eco_near_any $near $step $shapes]} {
                continue
            }
            foreach box [eco_merge_boxes $shapes] {
                if {[eco_near_any $near $step [list $box]]} {
                    lassign $box x0 y0 x1 y1
                    lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                }
            }
        }

        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    utl::info FLW 1320 "[llength $held] routed nets held as fixed metal ($boxes shapes, $patched patches),\
        [llength $obstructions] obstruction copies within a gcell of [dict size $near] guided gcells"
    return [list $held $obstructions]
}

proc eco_release_wires {hold} {
    lassign $hold held obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach pair $held {
        lassign $pair net wire
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    utl::info FLW 1321 "[llength $held] held nets released, [llength $obstructions] obstruction copies removed"
}
