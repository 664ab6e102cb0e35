# ----------------------------------------------------------------------------
# cts_post.tcl           Timing repair on the built engine tree
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ SRAM clock pins
# Each SRAM clock pin joins the nearest leaf net whose buffer chain reaches
# the root without a clock gate, so the SRAMs see the registers' arrival.
proc ungated_leaf {net root} {
    while {$net ne $root} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
    }
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers > 0 && $driver ne "NULL"} {
        lappend leaves [list $net $driver]
    }
}

foreach entry $::sram_clock_pins {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {($best eq "NULL" || $distance < $best_distance) && [ungated_leaf $net $root]} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 1202 "no ungated leaf net of $root_name for $inst_name"
    }
    [$inst findITerm clk] connect $best
    utl::info FLW 1203 "$inst_name clock on [$best getName], [expr {$best_distance / 1000.0}] um from its leaf buffer"
}

# Port budgets count from the mean register arrival once the tree exists,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_CTS_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------ reports
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
