# ----------------------------------------------------------------------------
# macros.tcl             Engine SRAM columns on the west edge
# ----------------------------------------------------------------------------

# Both columns stand at MY, so every macro's pin edge faces east, toward the
# logic. The banks stand on the west edge and face a channel that holds their
# hold buffers. The shorter column of message macros leaves that channel open
# to the logic above and below it.
set channel 10.8
set gap     2.16

# Macro pins fall on M4 tracks only when the origin is a multiple of the
# track pitch.
set track 0.048

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# Bank A, then B; message macros by column group, north to south
set banks [instances_of $block fakeram_256x128]
set lists [instances_of $block fakeram7_128x64]
if {[llength $banks] != 2 || [llength $lists] != 4} {
    utl::error FLW 910 "expected 2 fakeram_256x128 and 4 fakeram7_128x64, found [llength $banks] and [llength $lists]"
}

# ------------------------------------------------------------------ columns
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set x           [expr {[$core xMin] / double($dbu)}]

foreach column [list $banks $lists] {
    set height [expr {-$gap}]
    foreach inst $column {
        set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
    }
    if {$height > ([$core dy] / double($dbu))} {
        utl::error FLW 912 [format "a column of %.2f um does not fit the core" $height]
    }

    set y [expr {$core_middle + $height / 2.0}]
    foreach inst $column {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set y      [expr {floor(($y - [$master getHeight] / double($dbu)) / $track) * $track}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        $inst setPlacementStatus FIRM
        utl::info FLW 911 [format "%-40s %-16s MY at (%.3f, %.3f)" [$inst getName] [$master getName] $x $y]
        set y [expr {$y - $gap}]
    }
    set x [expr {$x + $width + $channel}]
}
