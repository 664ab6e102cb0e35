# ----------------------------------------------------------------------------
# image.tcl              ECO cells marked on the spine, as a PNG
# ----------------------------------------------------------------------------

# Cells of the start database are drawn light green (flops dark green),
# engines grey, and every cell that the ECO added magenta. The window is
# the box around the added cells with a margin, so the register block fills
# the picture.
read_db $::env(IMAGE_START)
set released {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set released [$inst getName] 1
}
set start_db [ord::get_db]

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IMAGE_DB)
set block [[$db getChip] getBlock]

# ------------------------------------------------------------------ window
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
    }
}
if {[llength $added] == 0} {
    utl::error FLW 1430 "no cell of $::env(IMAGE_DB) is new against $::env(IMAGE_START)"
}
set margin 8000
set xmin inf
set ymin inf
set xmax -inf
set ymax -inf
foreach inst $added {
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin] - $margin)}]
    set ymin [expr {min($ymin, [$box yMin] - $margin)}]
    set xmax [expr {max($xmax, [$box xMax] + $margin)}]
    set ymax [expr {max($ymax, [$box yMax] + $margin)}]
}
set pixels [expr {[info exists ::env(IMAGE_SIZE)] ? $::env(IMAGE_SIZE) : 600}]
set scale  [expr {double($pixels) / max($xmax - $xmin, $ymax - $ymin)}]
set width  [expr {int(ceil(($xmax - $xmin) * $scale))}]
set height [expr {int(ceil(($ymax - $ymin) * $scale))}]
set canvas [lrepeat $height [lrepeat $width 0]]

set palette {
    255 255 255
    205 205 205
    120 120 120
    170 220 170
     20 110  40
    230  30 160
}

proc paint {box colour} {
    global canvas scale width height xmin ymax
    set x0 [expr {max(0, int(([$box xMin] - $xmin) * $scale))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - $xmin) * $scale) - 1)}]
    set y0 [expr {max(0, int(($ymax - [$box yMax]) * $scale))}]
    set y1 [expr {min($height - 1, int(($ymax - [$box yMin]) * $scale) - 1)}]
    if {$x1 < $x0 || $y1 < $y0} {
        return
    }
    set span [lrepeat [expr {$x1 - $x0 + 1}] $colour]
    for {set y $y0} {$y <= $y1} {incr y} {
        lset canvas $y [lreplace [lindex $canvas $y] $x0 $x1 {*}$span]
    }
}

# ------------------------------------------------------------------ cells
paint [$block getCoreArea] 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        paint [$inst getBBox] 2
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        paint [$inst getBBox] 4
    } else {
        paint [$inst getBBox] 3
    }
}
foreach inst $added {
    paint [$inst getBBox] 5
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
utl::info FLW 1431 "wrote $::env(IMAGE_PNG), ${width} x ${height} pixels, [llength $added] cells marked"
