# ----------------------------------------------------------------------------
# scan_swap.tcl          Replace plain flops by mux-scan flops
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Both store D and
# drive QN, so the function is unchanged. SE joins the scan enable port here,
# and SI stays open until the chains are stitched after global placement.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
    utl::error FLW 920 "no scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
        if {[regexp {^DFF|^SDF} [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

utl::info FLW 922 "scan swap: $swapped flops replaced, [llength $kept] other flops kept"
foreach name $kept {
    utl::info FLW 923 "  not in scan: $name"
}
