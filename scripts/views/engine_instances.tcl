# ----------------------------------------------------------------------------
# engine_instances.tcl   Engine masters and orientations in the tile
# ----------------------------------------------------------------------------

set plan {u_engine0 R0 u_engine1 MX u_engine2 R180 u_engine3 MY}
set failed 0

proc verdict {passed item detail} {
    global failed
    puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failed
    }
}

read_db $::env(ENGINES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ hand-off abstract
set lef [open $::env(ENGINES_LEF)]
set text [read $lef]
close $lef
if {![regexp {MACRO\s+(\S+)} $text -> macro] || ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    verdict 0 "abstract read" $::env(ENGINES_LEF)
    exit 1
}
set pins [lsort [regexp -all -inline {\n\s*PIN\s+\S+} $text]]
set pins [lsort [lmap pin $pins { lindex $pin 1 }]]

# ------------------------------------------------------------------ instances
puts [format "%-10s %-12s %-6s %-20s %s" instance master orient "lower left (um)" status]
set masters {}
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $macro} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    puts [format "%-10s %-12s %-6s %9.3f %9.3f  %s" [$inst getName] [$master getName] [$inst getOrient] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus]]
    dict set masters $master 1
    dict set found [$inst getName] [$inst getOrient]
}

verdict [expr {[dict size $found] == 4}] "instances of $macro" "[dict size $found] found"
verdict [expr {[dict size $masters] == 1}] "one master for every orientation" \
    "[dict size $masters] [expr {[dict size $masters] == 1 ? "master" : "masters"}]"
dict for {name orient} $plan {
    set actual [expr {[dict exists $found $name] ? [dict get $found $name] : "missing"}]
    verdict [expr {$actual eq $orient}] "$name orientation" "$actual, plan $orient"
}

# ------------------------------------------------------------------ master against the abstract
foreach master [dict keys $masters] {
    set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    set want [format "%.3f x %.3f" $width $height]
    verdict [expr {$size eq $want}] "master size against the abstract" "$size um, abstract $want um"
    set terms [lsort [lmap term [$master getMTerms] { $term getName }]]
    verdict [expr {$terms eq $pins}] "master pins against the abstract" \
        "[llength $terms] pins, abstract [llength $pins]"
}

puts "engine_instances: [expr {$failed ? "FAIL, $failed failed" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
