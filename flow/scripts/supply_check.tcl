# ----------------------------------------------------------------------------
# supply_check.tcl       Every macro supply pin must reach the grid
# ----------------------------------------------------------------------------

# A supply bar counts as joined when a via of its own net lands on it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bad   0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            utl::warn FLW 940 "[$inst getName]/$pin is not on a $type net"
            incr bad
            continue
        }

        # Vias of this net inside the macro outline
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
                    [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                    lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }

        set bars   0
        set joined 0
        foreach shape [$iterm getGeometries] {
            incr bars
            lassign $shape layer rect
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    incr joined
                    break
                }
            }
        }
        if {$bars == 0 || $joined < $bars} {
            utl::warn FLW 941 "[$inst getName]/$pin: $joined of $bars bars reach [$net getName]"
            incr bad
        } else {
            utl::info FLW 942 "[$inst getName]/$pin: all $bars bars reach [$net getName]"
        }
    }
}

if {$bad} {
    utl::error FLW 943 "$bad macro supply pins do not reach the grid"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
