# ----------------------------------------------------------------------------
# spoil_layout.tcl       Copy of a database with half its cells SLVT
# ----------------------------------------------------------------------------

read_db $::env(SPOIL_IN)
set db [ord::get_db]

set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
    }
    if {[incr count] % 2} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "spoil_layout: $swapped of $count cells made SLVT"
write_db $::env(SPOIL_OUT)
