# ----------------------------------------------------------------------------
# tile_func.sdc          Decoder tile, functional mode
# ----------------------------------------------------------------------------

set clk_period  888.8
set hclk_period 2000

# ------------------------------------------------------------------ clocks
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_max_transition -clock_path 80  [get_clocks clk]
# hclk reaches its first buffer in the spine through about 134 um of wire
# across the west channel, which holds no cells, from a pin driven by the
# specification's BUFx4. That wire alone read 97.3 ps at SS on run T6, so
# hclk takes 6% of its 2,000 ps period instead of clk's 9% of 888.8 ps.
set_max_transition -clock_path 120 [get_clocks hclk]

# ------------------------------------------------------------------ test controls
# Functional mode is defined by test_mode at 0, which leaves the clock
# gates to their enables and the decoder reset to its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input. Mode shift holds the scan
# enable at 1, so its tree across the tile is timed in neither mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------ variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------ port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------ port groups
proc tile_ports {pattern direction} {
    set found {}
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

set llr_in   [tile_ports llr_*   input]
set llr_out  [tile_ports llr_*   output]
set dec_in   [tile_ports dec_*   input]
set dec_out  [tile_ports dec_*   output]
set ahb_in   [tile_ports ahb_*   input]
set ahb_out  [tile_ports ahb_*   output]
# Chain 19 shifts on hclk, and every other chain, the engines' included,
# on clk.
set hclk_scan_inputs  [get_ports {scan_in[19]}]
set hclk_scan_outputs [get_ports {scan_out[19]}]
set clk_scan_inputs   {}
set clk_scan_outputs  {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne {scan_in[19]}} {
        lappend clk_scan_inputs $port
    }
}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne {scan_out[19]}} {
        lappend clk_scan_outputs $port
    }
}

# ------------------------------------------------------------------ decoder clock ports
source /opt/signoff/sdc.tcl
set on_clk  [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

set_input_delay  {*}$on_clk -max 355 $llr_in
set_input_delay  {*}$on_clk -min 0   $llr_in
set_output_delay {*}$on_clk -max 355 $llr_out
set_output_delay {*}$on_clk -min 0   $llr_out

set_input_delay  {*}$on_clk -max 445 $dec_in
set_input_delay  {*}$on_clk -min 0   $dec_in
set_output_delay {*}$on_clk -max 445 $dec_out
set_output_delay {*}$on_clk -min 0   $dec_out

set_input_delay  {*}$on_clk -max 400 [get_ports tx_in*]
set_input_delay  {*}$on_clk -min 0   [get_ports tx_in*]
set_output_delay {*}$on_clk -max 400 [get_ports tx_out*]
set_output_delay {*}$on_clk -min 0   [get_ports tx_out*]

# The scan ports take the decoded output's budget, each against the clock
# of its own chain. Those of the northern engines' chains sit on the north
# edge, the rest on the south. Timed against the other
# clock as well, a port's path falls under the crossing bound, which counts
# the reference register's whole clock latency into the input delay.
set_input_delay  {*}$on_clk  -max 445 $clk_scan_inputs
set_input_delay  {*}$on_clk  -min 0   $clk_scan_inputs
set_output_delay {*}$on_clk  -max 445 $clk_scan_outputs
set_output_delay {*}$on_clk  -min 0   $clk_scan_outputs

# ------------------------------------------------------------------ fabric clock ports
set_input_delay  {*}$on_hclk -max 445  $hclk_scan_inputs
set_input_delay  {*}$on_hclk -min 0    $hclk_scan_inputs
set_output_delay {*}$on_hclk -max 445  $hclk_scan_outputs
set_output_delay {*}$on_hclk -min 0    $hclk_scan_outputs

set_input_delay  {*}$on_hclk -max 1000 $ahb_in
set_input_delay  {*}$on_hclk -min 0    $ahb_in
set_output_delay {*}$on_hclk -max 1000 $ahb_out
set_output_delay {*}$on_hclk -min 0    $ahb_out

# hresetn also forces ahb_readyout high without an edge, so it arrives
# early enough to leave that path 600 ps inside the output budget.
set_input_delay  {*}$on_hclk -max 400 [get_ports hresetn]
set_input_delay  {*}$on_hclk -min 0   [get_ports hresetn]

# ------------------------------------------------------------------ crossings
# The status snapshot leaves clk through a request synchronizer on hclk. Its
# data must settle within one decoder period of launch, well before the
# two-flop request reaches the capturing register.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# The clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The frame length crosses from hclk to clk by the same handshake, with the
# same bound on its data and request.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# The clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------ decoder reset
# rst_n is asynchronous and is sampled only by the reset synchronizer and the
# test bypass. Its wire is bounded like a crossing.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# An asynchronous input has no launching edge for a hold check.
set_false_path -hold -from [get_ports rst_n]
