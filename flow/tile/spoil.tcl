# ----------------------------------------------------------------------------
# spoil.tcl              Planted floorplan faults for the check's bad input
# ----------------------------------------------------------------------------

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# u_engine2 loses its rotation, so its pins face the east edge.
set engine [$block findInst u_engine2]
$engine setPlacementStatus PLACED
$engine setOrient R0
$engine setPlacementStatus FIRM

# tx_out[5] moves four tracks east, away from tx_in[5].
set bterm [$block findBTerm {tx_out[5]}]
set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set dbu   [$block getDbUnitsPerMicron]
set x     [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu + 0.192}]
place_pin -pin_name {tx_out[5]} -layer [[$shape getTechLayer] getName] \
    -location [list $x [expr {[$shape yMin] / double($dbu)}]] \
    -pin_size [list [expr {[$shape getDX] / double($dbu)}] [expr {[$shape getDY] / double($dbu)}]] \
    -force_to_die_boundary

write_db $::env(SPOIL_OUT)
