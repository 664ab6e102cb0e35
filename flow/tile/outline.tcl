# ----------------------------------------------------------------------------
# outline.tcl            Tile die and core from the engine outline
# ----------------------------------------------------------------------------
# tclsh outline.tcl die|core|spine ENGINE_LEF

lassign $argv what lef

# ------------------------------------------------------------------ engine size
if {[catch {open $lef} file]} {
    puts stderr "outline.tcl: cannot read $lef"
    exit 1
}
set width  {}
set height {}
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+ldpc_engine\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        break
    }
}
close $file
if {$width eq {}} {
    puts stderr "outline.tcl: no SIZE of ldpc_engine in $lef"
    exit 1
}

# ------------------------------------------------------------------ tile
# Two engines and a channel of 28 rows make the core height. The spine
# keeps the width that the first square tile gave it (87.048 um), so a
# narrower engine narrows the tile and leaves the spine's logic as it was.
# Engines sit flush with the core, 8 rows inside the die.
set channel 7.56
set edge    2.16
set spine   87.048
set core_x  [expr {2 * $width + $spine}]
set core_y  [expr {2 * $height + $channel}]
set die_x   [expr {$core_x + 2 * $edge}]
set die_y   [expr {$core_y + 2 * $edge}]

switch -- $what {
    die   { puts [format "0 0 %.3f %.3f" $die_x $die_y] }
    core  { puts [format "%.3f %.3f %.3f %.3f" $edge $edge [expr {$edge + $core_x}] [expr {$edge + $core_y}]] }
    spine { puts [format "%.3f" $spine] }
    default {
        puts stderr "outline.tcl: die, core or spine"
        exit 1
    }
}
