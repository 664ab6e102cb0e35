# ----------------------------------------------------------------------------
# pins.tcl               Tile pin plan on the spine and the west channel
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set engine [[ord::get_db] findMaster ldpc_engine]
if {$engine eq "NULL"} {
    utl::error FLW 1111 "no ldpc_engine master loaded"
}

set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------ spine and channel
set spine_x0 [expr {([$core xMin] + [$engine getWidth]) / double($dbu)}]
set spine_x1 [expr {([$core xMax] - [$engine getWidth]) / double($dbu)}]
set centre_x [expr {($spine_x0 + $spine_x1) / 2.0}]
set channel_y0 [expr {([$core yMin] + [$engine getHeight]) / double($dbu)}]
set channel_y1 [expr {([$core yMax] - [$engine getHeight]) / double($dbu)}]

# ------------------------------------------------------------------ track grid
proc snap {layer position} {
    if {$layer in {M4 M5}} {
        lassign {0.012 0.048} offset pitch
    } else {
        lassign {0.016 0.064} offset pitch
    }
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc bits_of {base} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base || [regexp "^${base}\\\[\\d+\\\]$" $name]} {
            lappend found $name
        }
    }
    if {![llength $found]} {
        utl::error FLW 1112 "pin plan names $base, which the netlist lacks"
    }
    return [lsort -dictionary $found]
}

# ORFS sources this file inside a proc, so the list of placed pins is global.
set ::placed {}
proc put {name layer x y {widths 1}} {
    set size [expr {$widths * ($layer in {M4 M5} ? 0.024 : 0.032)}]
    set shape [expr {$layer in {M5 M7} ? [list $size 0.240] : [list 0.240 $size]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $shape \
        -force_to_die_boundary
    lappend ::placed $name
}

# ------------------------------------------------------------------ pass-through bus
# Even bits on M5 and odd bits on M7, 0.096 um apart on average, bit 0
# westmost. Each half of the bus keeps clear of the clock gap in the middle.
# tx_out[i] takes the x and layer of tx_in[i].
set bus_width  [llength [bits_of tx_in]]
set bus_pitch  0.192
set clock_gap  2.4
set half_span  [expr {$bus_width / 4 * $bus_pitch}]
set bus_x0     [expr {$centre_x - $clock_gap / 2.0 - $half_span}]
set bus_x1     [expr {$centre_x + $clock_gap / 2.0}]

for {set bit 0} {$bit < $bus_width} {incr bit} {
    set pair  [expr {($bit % ($bus_width / 2)) / 2}]
    set start [expr {$bit < $bus_width / 2 ? $bus_x0 : $bus_x1}]
    if {$bit % 2} {
        set layer M7
        set x [snap M7 [expr {$start + $pair * $bus_pitch + $bus_pitch / 2.0}]]
    } else {
        set layer M5
        set x [snap M5 [expr {$start + $pair * $bus_pitch}]]
    }
    put "tx_in\[$bit\]"  $layer $x $die_y1
    put "tx_out\[$bit\]" $layer $x $die_y0
}

# ------------------------------------------------------------------ north and south runs
# A run fills M5 tracks four apart, from the bus toward the engine edge.
proc run_toward {names edge_y x_from step} {
    set x $x_from
    foreach name $names {
        put $name M5 [snap M5 $x] $edge_y
        set x [expr {$x + $step}]
    }
}

set llr {}
foreach base {llr_valid llr_ready llr_first llr_data} {
    lappend llr {*}[bits_of $base]
}
set dec {}
foreach base {dec_valid dec_ready dec_first dec_data} {
    lappend dec {*}[bits_of $base]
}
# Chains 0 to 3 and 12 to 15 run inside the northern engines, so their
# scan ports leave on the north edge. Every other test port is on the south.
set north_chains {0 1 2 3 12 13 14 15}
set test {}
set north_test {}
foreach base {scan_en test_mode scan_in scan_out} {
    foreach name [bits_of $base] {
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain in $north_chains} {
            lappend north_test $name
        } else {
            lappend test $name
        }
    }
}

set west_start [expr {$bus_x0 - 2 * $bus_pitch}]
set east_start [expr {$bus_x1 + $half_span + 2 * $bus_pitch}]
# The south runs sit half a pitch off the north runs, so that no north pin
# of one tile meets a south pin of the tile above at the same x.
set offset [expr {$bus_pitch / 2.0}]
run_toward $llr        $die_y1 $west_start -$bus_pitch
run_toward $dec        $die_y0 [expr {$west_start - $offset}] -$bus_pitch
run_toward $north_test $die_y1 $east_start  $bus_pitch
run_toward $test       $die_y0 [expr {$east_start + $offset}]  $bus_pitch

# The decoder clock enters at the spine centre, rst_n one pitch west of it.
put clk   M7 [snap M7 $centre_x] $die_y1
put rst_n M5 [snap M5 [expr {$centre_x - $bus_pitch}]] $die_y1

# ------------------------------------------------------------------ west channel
# Centred on the channel, M4 and M6 alternating, each layer three M4
# tracks apart. hresetn sits between the inputs and the outputs. hclk
# takes the south end on M6, two empty slots beyond the outputs, so that
# its wide rule (route_pre.tcl) clears the pins beside it. Its pin is as
# wide as that rule's wire: a wide wire ending on a narrow pin leaves a
# shape that is not a rectangle, which M6 forbids (run T7).
set fabric {}
foreach base {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready} {
    lappend fabric {*}[bits_of $base]
}
lappend fabric hresetn
foreach base {ahb_readyout ahb_resp ahb_rdata} {
    lappend fabric {*}[bits_of $base]
}
lappend fabric {} {} hclk

set row_pitch   0.144
set channel_mid [expr {($channel_y0 + $channel_y1) / 2.0}]
set y_first     [expr {$channel_mid + ([llength $fabric] - 1) * $row_pitch / 4.0}]
set index 0
foreach name $fabric {
    set y [expr {$y_first - $index * $row_pitch / 2.0}]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    if {$name eq "hclk" && $layer ne "M6"} {
        utl::error FLW 1117 "hclk falls on $layer, not M6"
    }
    if {$name eq "hclk"} {
        put $name $layer $die_x0 [snap $layer $y] 3
    } elseif {$name ne ""} {
        put $name $layer $die_x0 [snap $layer $y]
    }
    incr index
}

# ------------------------------------------------------------------ coverage
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set missing {}
foreach name $signal_ports {
    if {$name ni $::placed} {
        lappend missing $name
    }
}
if {[llength $missing] || [llength [lsort -unique $::placed]] != [llength $::placed]} {
    utl::error FLW 1113 "pin plan leaves [llength $missing] ports unplaced ([lrange $missing 0 9]) or places one twice"
}

set west_end [expr {$west_start - $offset - (max([llength $llr], [llength $dec]) - 1) * $bus_pitch}]
set east_end [expr {$east_start + $offset + (max([llength $test], [llength $north_test]) - 1) * $bus_pitch}]
if {$west_end < $spine_x0 + 1.0 || $east_end > $spine_x1 - 1.0} {
    utl::error FLW 1114 "spine pin runs overrun the spine ($west_end to $east_end um)"
}
set y_last [expr {$y_first - ([llength $fabric] - 1) * $row_pitch / 2.0}]
if {$y_first > $channel_y1 - 0.5 || $y_last < $channel_y0 + 0.5} {
    utl::error FLW 1115 "west channel pins overrun the channel ($y_last to $y_first um)"
}

utl::info FLW 1116 [format "placed %d pins, bus from %.3f to %.3f um, clk at %.3f um" \
    [llength $::placed] $bus_x0 [expr {$bus_x1 + $half_span}] [snap M7 $centre_x]]
