# ----------------------------------------------------------------------------
# eco_hold_wires.tcl     Fixed copies of routed wires around an ECO route
# ----------------------------------------------------------------------------

# While a net is special and carries its own shapes as special wires, the
# router sees them as fixed metal and never takes the net up. The router
# still deletes the ordinary wire of every net when it writes back, so the
# wire is detached meanwhile and attached again on release, patches and all.
# The router does not judge corner spacing between its new wires and held
# metal, so the stage checks its result again with every net ordinary
# (eco_cleanup.tcl).
proc eco_hold_wires {block changed} {
    set held  {}
    set boxes 0
    set path_itr  [odb::new_dbWirePathItr]
    set path      [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    odb::dbSBox_create $swire [$shape getTechVia] \
                        [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr boxes
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    utl::info FLW 1320 "[llength $held] routed nets held as fixed metal ($boxes shapes)"
    return $held
}

proc eco_release_wires {held} {
    foreach pair $held {
        lassign $pair net wire
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    utl::info FLW 1321 "[llength $held] held nets released"
}
