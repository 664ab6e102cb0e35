# ----------------------------------------------------------------------------
# tile_shift.sdc         Decoder tile, scan shift mode
# ----------------------------------------------------------------------------

set clk_period  5000
set hclk_period 5000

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
# Shift mode is defined by test_mode at 1, which opens every clock gate and
# bypasses the decoder reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop selects its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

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
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ------------------------------------------------------------------ decoder clock ports
# The functional budgets hold in this mode too. They are loose against
# the slow test clocks.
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

# The scan ports take the budget of the decoded output beside them. Chains
# run on both clocks, so every scan port is timed against both.
set_input_delay  {*}$on_clk  -max 445 $scan_inputs
set_input_delay  {*}$on_clk  -min 0   $scan_inputs
set_output_delay {*}$on_clk  -max 445 $scan_outputs
set_output_delay {*}$on_clk  -min 0   $scan_outputs
set_input_delay  {*}$on_hclk -max 445 -add_delay $scan_inputs
set_input_delay  {*}$on_hclk -min 0   -add_delay $scan_inputs
set_output_delay {*}$on_hclk -max 445 -add_delay $scan_outputs
set_output_delay {*}$on_hclk -min 0   -add_delay $scan_outputs

# ------------------------------------------------------------------ fabric clock ports
set_input_delay  {*}$on_hclk -max 1000 $ahb_in
set_input_delay  {*}$on_hclk -min 0    $ahb_in
set_output_delay {*}$on_hclk -max 1000 $ahb_out
set_output_delay {*}$on_hclk -min 0    $ahb_out

# hresetn also forces ahb_readyout high without an edge, so it arrives
# early enough to leave that path 600 ps inside the output budget.
set_input_delay  {*}$on_hclk -max 400 [get_ports hresetn]
set_input_delay  {*}$on_hclk -min 0   [get_ports hresetn]

# ------------------------------------------------------------------ crossings
# The tester's clocks are not related. Paths between them are the status
# and frame-length handshakes, bounded to one period as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# The clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The frame-length handshake from hclk to clk has the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# The clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------ decoder reset
# rst_n is asynchronous and is sampled only by the reset synchronizer and the
# test bypass. Its wire is bounded like a crossing.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# An asynchronous input has no launching edge for a hold check.
set_false_path -hold -from [get_ports rst_n]
