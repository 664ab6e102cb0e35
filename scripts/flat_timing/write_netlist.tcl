# ----------------------------------------------------------------------------
# write_netlist.tcl      Logical netlist of a tile database for timing
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Taps, fill and decaps have no signal pin and no Liberty cell
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "write_netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
