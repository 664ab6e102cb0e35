# ----------------------------------------------------------------------------
# image.tcl              Picture of the placed tile as a PNG
# ----------------------------------------------------------------------------

# The GUI of this OpenROAD build writes no images, so the picture is drawn
# here: engines grey, pass-through stages orange, link stations blue, other
# flops dark green, other cells light green, signal pins red.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set pixels 800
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
}
set canvas [lrepeat $height [lrepeat $width 0]]

proc paint {box colour} {
    global canvas scale width height die
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1))}]
    set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
    set y1 [expr {min($height - 1, max($y0, int(([$die yMax] - [$box yMin]) * $scale) - 1))}]
    set span [lrepeat [expr {$x1 - $x0 + 1}] $colour]
    for {set y $y0} {$y <= $y1} {incr y} {
        lset canvas $y [lreplace [lindex $canvas $y] $x0 $x1 {*}$span]
    }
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
