# ============================================================================
# spc_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clock ports carry the 100 MHz shift clock. The two clocks keep their
# functional names so that the chains of each domain stay apart.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold   8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is on, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core chains (scan_in[55:0]) and core ports
set core_inputs  [get_ports {scan_in[55:0] ge*_valid ge*_record* qd*_ready}]
set core_outputs [get_ports {scan_out[55:0] ge*_credit qd*_valid qd*_quad*}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min    0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min    0 $core_outputs

# Ring chain (scan_in[56]) and ring ports
set ring_inputs  [get_ports {scan_in[56] ring_in_valid ring_in_flit*}]
set ring_outputs [get_ports {scan_out[56] ring_out_valid ring_out_flit*}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and feeds only its two-flop synchronizer.
# The wire to the first stage is bounded to one core period instead of a budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the unclocked rst_n pin
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous at the pin and feeds only its two-flop synchronizer.
# The wire to the first stage is bounded to one core period instead of a budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the unclocked ring_rst_n pin
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The functional crossings are still timed during shift. They keep their
# functional bounds because the two clock ports need not be in phase.

# Ring to core synchronizers and the held configuration, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to the asynchronous clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring synchronizers and the held status snapshot, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
