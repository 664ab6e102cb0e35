# ----------------------------------------------------------------------------
# preplace.tcl           Fixed places for pass-through stages and link stations
# ----------------------------------------------------------------------------

# The global placer of this OpenROAD build leaves fenced cells piled at the
# fence centre and then diverges, so these flops are placed here, legal and
# fixed, before global placement. release.tcl frees them again for the
# resizer and the detailed placer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------ netlist tracing
# The flops whose data input the net reaches, through buffers and inverters.
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The flops on a net, directly or behind buffers and inverters on either side.
proc flops_near {net engine} {
    set found {}
    set nets [list $net]
    set seen [list $engine]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set data [expr {[[$iterm getMTerm] getName] in {D Q QN}}]
            if {$inst in $seen || ([is_flop $inst] && !$data)} {
                continue
            }
            lappend seen $inst
            if {[is_flop $inst]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $current} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# ------------------------------------------------------------------ legalizer
# Each row keeps its taken intervals. A cell goes to the free x nearest its
# target in the nearest row that has room within the allowed x range.
set ::row_spans {}
set ::taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free lower-left x nearest x_target in row y, with its orientation.
proc nearest_free {y width x_target x_low x_high} {
    if {![dict exists $::row_spans $y]} {
        return {}
    }
    set taken [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
    set best {}
    foreach span [dict get $::row_spans $y] {
        lassign $span span_x0 span_x1 orient
        set start $span_x0
        foreach interval [concat $taken [list [list $span_x1 $span_x1]]] {
            lassign $interval x0 x1
            set low  [expr {max($start, $x_low)}]
            set high [expr {min(min($x0, $span_x1) - $width, $x_high)}]
            set low  [expr {$span_x0 + (($low - $span_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {$span_x0 + (($high - $span_x0) / $::site_width) * $::site_width}]
            if {$low <= $high} {
                set x [expr {$span_x0 + round(double($x_target - $span_x0) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $low), $high)}]
                if {$best eq {} || abs($x - $x_target) < abs([lindex $best 0] - $x_target)} {
                    set best [list $x $orient]
                }
            }
            set start [expr {max($start, $x1)}]
        }
    }
    return $best
}

# Rows are searched up to row_reach rows away from the target row.
proc place_fixed {inst x_target y_target x_low x_high row_reach} {
    set width [[$inst getMaster] getWidth]
    set row_y [expr {round(double($y_target) / $::row_height) * $::row_height}]
    for {set step 0} {$step <= 2 * $row_reach} {incr step} {
        set y [expr {$row_y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::row_height}]
        set found [nearest_free $y $width $x_target $x_low $x_high]
        if {$found ne {}} {
            lassign $found x orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::taken $y [list $x [expr {$x + $width}]]
            return
        }
    }
    utl::error FLW 1131 "no free site for [$inst getName] near ([expr {$x_target / 1000.0}], [expr {$y_target / 1000.0}]) um"
}

# ------------------------------------------------------------------ engines
set engines {}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 1132 "engine $name is missing or unplaced"
    }
    dict set engines $name $inst
}
set spine_x0 [[[dict get $engines u_engine0] getBBox] xMax]
set spine_x1 [[[dict get $engines u_engine3] getBBox] xMin]

# ------------------------------------------------------------------ pass-through stages
# Stages are found from tx_in, one flop a bit and stage. Synthesis names the
# last stage after tx_out, so names alone do not tell the stages apart.
# Bit i of every stage sits under its pins' x, in a band centred at three
# quarters, one half and one quarter of the tile height.
set fractions {0.75 0.5 0.25}
set reach [expr {round(2.0 * $dbu)}]
set bits 0
foreach bterm [$block getBTerms] {
    if {![regexp {^tx_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$bterm getNet]
    set stage 0
    foreach fraction $fractions {
        incr stage
        set flops [flops_fed_by $net]
        if {[llength $flops] != 1} {
            utl::error FLW 1133 "[$bterm getName] reaches [llength $flops] flops at stage $stage"
        }
        set flop [lindex $flops 0]
        set width [[$flop getMaster] getWidth]
        set y [expr {round([$die yMin] + $fraction * [$die dy]) - $::row_height / 2}]
        place_fixed $flop [expr {$x - $width / 2}] $y [expr {$x - $width / 2 - $reach}] \
            [expr {$x - $width / 2 + $reach}] 20
        set net [flop_output $flop]
    }
    incr bits
}
if {!$bits} {
    utl::error FLW 1134 "no tx_in pins"
}
utl::info FLW 1135 "placed $bits bits of [llength $fractions] pass-through stages"

# ------------------------------------------------------------------ link stations
# A station flop faces the engine pin it serves, in a strip that reaches
# 5.4 um past the row halo at the engine's spine edge, so the stations keep
# the engine's pin order.
set strip [expr {round(6.48 * $dbu)}]

dict for {name engine} $engines {
    set box [$engine getBBox]
    set west [expr {[$box xMax] <= $spine_x0}]
    set placed 0
    set targets {}
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(v2c|c2v)_(in|out)_} [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin_box [$iterm getBBox]
        foreach flop [flops_near $net $engine] {
            lappend targets [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $flop]
        }
    }
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target y flop
        if {[$flop getPlacementStatus] eq "FIRM"} {
            continue
        }
        set width [[$flop getMaster] getWidth]
        if {$west} {
            set x_low  [$box xMax]
            set x_high [expr {[$box xMax] + $strip - $width}]
            set x $x_low
        } else {
            set x_low  [expr {[$box xMin] - $strip}]
            set x_high [expr {[$box xMin] - $width}]
            set x $x_high
        }
        place_fixed $flop $x [expr {$y - $::row_height / 2}] $x_low $x_high 3
        incr placed
    }
    utl::info FLW 1136 "placed $placed station flops beside $name"
}
