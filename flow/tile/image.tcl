# ----------------------------------------------------------------------------
# image.tcl              Picture of the placed tile as a PNG
# ----------------------------------------------------------------------------

# The GUI of this OpenROAD build writes no images, so the picture is drawn
# here: engines grey, pass-through stages orange, link stations blue, other
# flops dark green, other cells light green, signal pins red, and on request
# signal wires pale blue and clock wires magenta.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set pixels [expr {[info exists ::env(IMAGE_SIZE)] ? $::env(IMAGE_SIZE) : 800}]
set scale  [expr {double($pixels) / max([$die dx], [$die dy])}]
set width  [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]

set palette {
    255 255 255
    200 200 200
    120 120 120
    170 220 170
    240 140  20
     40  90 220
     20 110  40
    220   0   0
      0   0   0
    120 160 220
    230  30 160
}
set canvas [lrepeat $height [lrepeat $width 0]]

proc paint_area {xmin ymin xmax ymax colour} {
    global canvas scale width height die
    set x0 [expr {max(0, int(($xmin - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, max($x0, int(($xmax - [$die xMin]) * $scale) - 1))}]
    set y0 [expr {max(0, int(([$die yMax] - $ymax) * $scale))}]
    set y1 [expr {min($height - 1, max($y0, int(([$die yMax] - $ymin) * $scale) - 1))}]
    set span [lrepeat [expr {$x1 - $x0 + 1}] $colour]
    for {set y $y0} {$y <= $y1} {incr y} {
        lset canvas $y [lreplace [lindex $canvas $y] $x0 $x1 {*}$span]
    }
}

proc paint {box colour} {
    paint_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}

# ------------------------------------------------------------------ cells
paint [$block getCoreArea] 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set colour 2
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {[string match u_passthru.* [$inst getName]]} {
            set colour 4
        } elseif {[regexp {^u_coupling\.g_link.*\.u_(v2c|c2v)_(send|receive)\.} [$inst getName]]} {
            set colour 5
        } else {
            set colour 6
        }
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    } else {
        set colour 3
    }
    paint [$inst getBBox] $colour
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            paint $box 7
        }
    }
}

# ------------------------------------------------------------------ wiring
# With IMAGE_WIRES set, routed signal wires are drawn over the cells and
# clock wires over those.
proc paint_wires {net colour} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    $decoder begin $wire
    set last {}
    while 1 {
        set step [$decoder next]
        if {$step == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                lassign $last x0 y0
                lassign $point x1 y1
                paint_area [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
                    [expr {max($y0, $y1)}] $colour
            }
            set last $point
        }
    }
}

if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
    set decoder [odb::dbWireDecoder]
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            paint_wires $net 9
        }
    }
    foreach net $clock_nets {
        paint_wires $net 10
    }
}

# ------------------------------------------------------------------ PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
foreach row $canvas {
    append raw [binary format c 0] [binary format c* $row]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE [binary format c* $palette]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]

set file [open $::env(IMAGE_PNG) wb]
puts -nonewline $file $png
close $file
utl::info FLW 1141 "wrote $::env(IMAGE_PNG), ${width} x ${height} pixels"
