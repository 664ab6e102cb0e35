# ----------------------------------------------------------------------------
# swap.tcl               SLVT port buffers on the scan inputs
# ----------------------------------------------------------------------------

# Each scan input drives a long wire to an engine, whose input register
# sits behind a hold buffer of about 200 ps at SS. After the ECO's reroute,
# flat timing of run T10 missed setup by 2.5 ps from scan_in[0] in mode
# func. The port buffer of every scan input into an engine takes the SLVT
# cell of the same size, which has the same layout, so no wire changes.
read_db $::env(SWAP_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        # Only a buffer that drives an engine pin. The spine's chains start
        # with hold buffers, which must keep their delay.
        set drives_engine 0
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set drives_engine 1
                }
            }
        }
        if {!$drives_engine} {
            continue
        }
        if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
            continue
        }
        set master [$db findMaster $fast]
        if {$master eq "NULL"} {
            utl::error FLW 1460 "no SLVT cell $fast for [$inst getName]"
        }
        $inst swapMaster $master
        utl::info FLW 1461 "[$bterm getName]: [$inst getName] $name -> $fast"
        incr swapped
    }
}
if {$swapped == 0} {
    utl::error FLW 1462 "no scan input port buffer was swapped"
}
write_db $::env(SWAP_OUT)
