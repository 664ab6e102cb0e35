# ----------------------------------------------------------------------------
# cts_pre.tcl            Decoder clock trunk and the spine's tap nets
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. Use the M5 values, so the tree is not over-buffered.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::trunk_buffer  BUFx16f_ASAP7_75t_L
set ::tap_buffer    BUFx12f_ASAP7_75t_L
set ::hclk_repeater BUFx4f_ASAP7_75t_L

source [file join [file dirname [info script]] clock_procs.tcl]

# Sinks of a clock net: engine pins, clock-gate pins and register pins.
proc split_sinks {net} {
    set engines {}
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend engines $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    return [list $engines $gates $registers]
}

# ------------------------------------------------------------------ decoder clock
set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
lassign [split_sinks $clk_net] engine_pins gate_pins register_pins
if {[llength $engine_pins] != 4} {
    utl::error FLW 1153 "clk reaches [llength $engine_pins] engines, not 4"
}

set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set port_box [$clk_port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set top_y    [expr {[$core yMax] / double($dbu) - 3.0}]

# Spine taps first, so that the trunk below carries only the engine pins
# and the taps. Register and gate taps get delay buffers after the tree.
lassign [centroid $register_pins] x y
set spine_tap [add_buffer clk_spine_registers $::tap_buffer $x $y $register_pins]
lassign [centroid $gate_pins] x y
set gate_tap  [add_buffer clk_spine_gates $::tap_buffer $x $y $gate_pins]

# ------------------------------------------------------------------ trunk
# Leaf buffers face the engine pins, 3 um into the spine. North and south nodes sit on the
# spine axis at the engine pins' height, and the centre buffer drives them
# and the spine taps. Up to the port, buffers stand at most 60 um apart.
set leaves {}
foreach pin $engine_pins {
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set step [expr {$x < $centre_x ? 3.0 : -3.0}]
    set engine [[$pin getInst] getName]
    set leaf [add_buffer clk_trunk_$engine $::trunk_buffer [expr {$x + $step}] $y [list $pin]]
    dict lappend leaves [expr {$y > $centre_y ? "north" : "south"}] $leaf
}

set nodes {}
foreach side {north south} {
    set pins {}
    set ys {}
    foreach leaf [dict get $leaves $side] {
        lappend pins [input_of $leaf]
        lassign [[input_of $leaf] getAvgXY] found x y
        lappend ys [expr {$y / double($dbu)}]
    }
    set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]
    lappend nodes [input_of [add_buffer clk_trunk_$side $::trunk_buffer $centre_x $y $pins]]
}

set centre [add_buffer clk_trunk_centre $::trunk_buffer $centre_x $centre_y \
    [concat $nodes [list [input_of $spine_tap] [input_of $gate_tap]]]]

set segments [expr {int(ceil(($top_y - $centre_y) / 60.0))}]
set below $centre
for {set stage 1} {$stage <= $segments} {incr stage} {
    set y [expr {$centre_y + ($top_y - $centre_y) * $stage / $segments}]
    set x [expr {$centre_x + ($port_x - $centre_x) * $stage / $segments}]
    set below [add_buffer clk_trunk_[expr {$segments - $stage + 1}] $::trunk_buffer $x $y [list [input_of $below]]]
}
if {[llength [$clk_net getITerms]] != 1} {
    utl::error FLW 1154 "clk port drives [llength [$clk_net getITerms]] pins besides the trunk"
}

# ------------------------------------------------------------------ fabric clock
# Its registers and its clock gate get a tap each in the register region,
# balanced to each other after the tree.
set hclk_port [$block findBTerm hclk]
set hclk_net  [$hclk_port getNet]
lassign [split_sinks $hclk_net] hclk_engines hclk_gates hclk_registers
lassign [centroid $hclk_registers] x y
set hclk_tap [add_buffer hclk_registers $::tap_buffer $x $y $hclk_registers]
lassign [centroid $hclk_gates] x y
set hclk_gate_tap [add_buffer hclk_gates $::tap_buffer $x $y $hclk_gates]

# The port wire crosses the west channel, which has no rows, so a repeater
# on the spine's first row level with the port takes that wire alone, and
# the resizer keeps off the port net. Without it the port drove the spine
# wires to both taps as well, 155 ps at SS against the 120 ps limit.
set spine_west 0.0
foreach pin $engine_pins {
    set box [[$pin getInst] getBBox]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$east < $centre_x} {
        set spine_west [expr {max($spine_west, $east)}]
    }
}
set box [$hclk_port getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set hclk_repeater [add_buffer hclk_spine $::hclk_repeater $spine_west $y \
    [list [input_of $hclk_tap] [input_of $hclk_gate_tap]]]
$hclk_net setDoNotTouch 1
if {[llength [$hclk_net getITerms]] != 1} {
    utl::error FLW 1156 "hclk port drives [llength [$hclk_net getITerms]] pins besides its repeater"
}

global_connect

# ------------------------------------------------------------------ tree builder
# The tree builder works below the tap nets only, and below every clock
# gate, since a gated net gets no tree unless it is listed.
set tap_nets [list clk_spine_registers clk_spine_gates hclk_registers]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The tree builder splits the net list at spaces and finds each name as
# the database stores it, escapes included, so the list goes as one string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tap_nets " "]]

utl::info FLW 1155 [format "clk trunk of %d buffers to 4 engines, %d registers and %d gates on taps; hclk %d registers, %d gates" \
    [expr {$segments + 7}] [llength $register_pins] [llength $gate_pins] [llength $hclk_registers] [llength $hclk_gates]]
