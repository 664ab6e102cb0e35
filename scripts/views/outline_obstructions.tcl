# ----------------------------------------------------------------------------
# outline_obstructions.tcl   Abstract obstructions widened to the outline
# ----------------------------------------------------------------------------

# write_abstract_lef -bloat_occupied_layers stops each obstruction at the
# core, which leaves the level above free to route in the band between core
# and outline, over the block's own pin wires. Every obstruction that spans
# the core is widened to the whole outline.
proc widen_obstructions {lef block} {
    set dbu  [$block getDbUnitsPerMicron]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set die_x0 [expr {[$die xMin] / double($dbu)}]
    set die_y0 [expr {[$die yMin] / double($dbu)}]
    set die_x1 [expr {[$die xMax] / double($dbu)}]
    set die_y1 [expr {[$die yMax] / double($dbu)}]
    set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

    set handle [open $lef]
    set lines  [split [read $handle] \n]
    close $handle

    set in_obs  0
    set widened 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]
            && $x1 - $x0 >= 0.9 * $core_width} {
            set line [format "%s%.3f %.3f %.3f %.3f%s" $lead \
                [expr {min($x0, $die_x0)}] [expr {min($y0, $die_y0)}] \
                [expr {max($x1, $die_x1)}] [expr {max($y1, $die_y1)}] $tail]
            incr widened
        }
        lappend out $line
    }
    if {!$widened} {
        utl::error FLW 1138 "no core-wide obstruction found in $lef"
    }

    set handle [open $lef w]
    puts -nonewline $handle [join $out \n]
    close $handle
    return $widened
}
