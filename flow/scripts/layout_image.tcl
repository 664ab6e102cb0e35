# ----------------------------------------------------------------------------
# layout_image.tcl       PNG picture of a placed database
# ----------------------------------------------------------------------------

# The GUI of this OpenROAD build writes no usable image, so the picture is
# painted here: core grey, macros dark grey, flops dark green, other cells
# light green, signal pins red.
read_db $::env(IMAGE_DB)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set scale  [expr {double($::env(IMAGE_WIDTH)) / [$die dx]}]
set width  [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]
set canvas [lrepeat $height [lrepeat $width 0]]

set palette {
    255 255 255
    205 205 205
    110 110 110
    165 215 165
     20 110  40
    220   0   0
}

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

# ------------------------------------------------------------------ shapes
paint [$block getCoreArea] 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        paint [$inst getBBox] 2
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        paint [$inst getBBox] 4
    } elseif {[$master getType] eq "CORE"} {
        paint [$inst getBBox] 3
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                paint $box 5
            }
        }
    }
}

# ------------------------------------------------------------------ PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw {}
foreach row $canvas {
    append raw [binary format c 0] [binary format c* $row]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE [binary format c* $palette]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND {}]

set file [open $::env(IMAGE_FILE) wb]
puts -nonewline $file $png
close $file
utl::info FLW 960 "wrote $::env(IMAGE_FILE), $width x $height pixels"
