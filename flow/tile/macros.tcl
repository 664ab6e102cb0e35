# ----------------------------------------------------------------------------
# macros.tcl             Four engines in two columns around the spine
# ----------------------------------------------------------------------------

# Every engine turns its pin edge to the spine. The west column keeps the
# pin edge east (R0, MX), the east column mirrors it west (MY, R180).
set engines {
    u_engine0 north west R0
    u_engine1 south west MX
    u_engine2 south east R180
    u_engine3 north east MY
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach {name row column orient} $engines {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1101 "no engine instance $name"
    }
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]

    set x [expr {$column eq "west" ? [$core xMin] : [$core xMax] - $width}]
    set y [expr {$row eq "south" ? [$core yMin] : [$core yMax] - $height}]

    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 1102 [format "%-10s %-4s at (%.3f, %.3f)" $name $orient [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
}

# ------------------------------------------------------------------ track alignment
# The engine's pins, clk among them, lie on its own M4 tracks, but neither a copy mirrored
# about x nor one above a 7.56 um channel keeps them on the tile's M4
# tracks, and the router then finds no access to some of them. Each engine
# moves toward the channel by the remainder, less than one track pitch.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
foreach {name row column orient} $engines {
    set inst [$block findInst $name]
    set box  [[$inst findITerm clk] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set remainder [expr {($centre - $track_origin) % $track_pitch}]
    if {!$remainder} {
        continue
    }
    set shift [expr {$row eq "north" ? -$remainder : $track_pitch - $remainder}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    utl::info FLW 1105 [format "%-10s moved %+.3f um onto the M4 tracks" $name [expr {$shift / double($dbu)}]]
}

# ------------------------------------------------------------------ channels
# The channels have no rows, so a hard blockage keeps the global placer
# from parking cells there that legalization cannot move out.
foreach {upper lower} {u_engine0 u_engine1 u_engine3 u_engine2} {
    set top    [[$block findInst $upper] getBBox]
    set bottom [[$block findInst $lower] getBBox]
    odb::dbBlockage_create $block [$bottom xMin] [$bottom yMax] [$top xMax] [$top yMin]
    utl::info FLW 1103 [format "channel %s to %s blocked, %.3f um high" $upper $lower \
        [expr {([$top yMin] - [$bottom yMax]) / double($dbu)}]]
}

set other 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        incr other
    }
}
if {$other} {
    utl::error FLW 1104 "$other unplaced macros besides the engines"
}
