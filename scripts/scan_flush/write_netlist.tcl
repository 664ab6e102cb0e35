# ===========================================================================
# write_netlist.tcl : Verilog netlist of a placed database for simulation
# ===========================================================================

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The enable tree's buffers share their output net's name, which Verilog
# cannot hold in one scope. Rename the cells in this session only.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "write_netlist: $renamed cells renamed apart from their nets"

# Taps, fillers and decaps of a routed database carry no logic.
set physical {TAPCELL_ASAP7_75t_L}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
