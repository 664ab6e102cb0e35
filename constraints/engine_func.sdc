# ----------------------------------------------------------------------------
# engine_func.sdc        Engine partition, functional mode
# ----------------------------------------------------------------------------

set clk_period 888.8

# ------------------------------------------------------------------ clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_max_transition -clock_path 80 [get_clocks clk]

# ------------------------------------------------------------------ variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so their own delays
# carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------ test controls
# Functional mode is defined by test_mode at 0, as at the tile, which leaves
# the clock gates to their enables. Timed as data, the pin reached the SE
# input of the output lists' gate, whose clock the taps reach early.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------ port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.55 * $clk_period}]
set inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
