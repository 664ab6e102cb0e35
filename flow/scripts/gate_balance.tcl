# ----------------------------------------------------------------------------
# gate_balance.tcl       Delay early clock-gate branches to the mean
# ----------------------------------------------------------------------------

# The tree builder balances each gated clock net on its own and then treats
# the gate as one sink of the net above, so whole gated branches end up
# early. On run E11 the branch of u_cnu.u_merge1 reached its 48 registers
# 65 ps before the mean, against the port-skew limit of 5% of the period.
# Each gate whose registers arrive more than GATE_BALANCE_MARGIN before the
# mean of all registers gets one buffer in front of its clock pin per round,
# until none is left early. Late branches are left as they are.
set block   [ord::get_db_block]
set margin  [expr {[info exists ::env(GATE_BALANCE_MARGIN)] ? $::env(GATE_BALANCE_MARGIN) : 12.0}]
set cell    BUFx4f_ASAP7_75t_L
set rounds  8

set_propagated_clock [all_clocks]

proc clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Gate above a clock net, through buffers and inverters, or "" for the root
proc gate_above {net} {
    while {$net ne "NULL"} {
        if {[info exists ::gate_of_net([$net getName])]} {
            return $::gate_of_net([$net getName])
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[clock_gate $inst]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------ rounds
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    array unset ::gate_of_net
    array unset branch_sum
    array unset branch_count
    set total 0.0
    set registers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [clock_gate $inst]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$clock getNet]
        set gate [gate_above $net]
        set ::gate_of_net([$net getName]) $gate
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr registers
        if {$gate ne ""} {
            if {![info exists branch_sum($gate)]} {
                set branch_sum($gate) 0.0
                set branch_count($gate) 0
            }
            set branch_sum($gate) [expr {$branch_sum($gate) + $arrival}]
            incr branch_count($gate)
        }
    }
    if {$registers == 0} {
        utl::error FLW 1400 "no clocked registers found"
    }
    set mean [expr {$total / $registers}]

    set early {}
    foreach gate [array names branch_sum] {
        set offset [expr {$branch_sum($gate) / $branch_count($gate) - $mean}]
        if {$offset < -$margin} {
            lappend early [list $gate $offset]
        }
    }
    if {[llength $early] == 0} {
        break
    }

    foreach entry $early {
        lassign $entry gate offset
        set inst  [$block findInst $gate]
        set pin   [$inst findITerm CLK]
        set net   [$pin getNet]
        set box   [$inst getBBox]
        set x     [expr {[$block dbuToMicrons [$box xMin]]}]
        set y     [expr {[$block dbuToMicrons [$box yMin]]}]
        set name  "gate_delay_${added}"
        insert_buffer -buffer_cell $cell -net [$net getName] \
            -load_pins [list "$gate/CLK"] -location [list $x $y] \
            -buffer_name $name
        [$pin getNet] setSigType CLOCK
        utl::info FLW 1401 [format "round %d: %s %.1f ps before the mean of %.1f ps, buffer %s added" \
            $round $gate [expr {-$offset}] $mean $name]
        incr added
    }
}
if {$round > $rounds} {
    utl::warn FLW 1402 "gate branches still early after $rounds rounds"
}
utl::info FLW 1403 "$added delay buffers ahead of clock gates"

# Leave no names behind for the scripts sourced after this one
array unset branch_sum
array unset branch_count
array unset ::gate_of_net
foreach name {margin cell rounds added round mean early total registers} {
    unset -nocomplain $name
}
estimate_parasitics -placement
