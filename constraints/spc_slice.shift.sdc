# ============================================================================
# spc_slice.shift.sdc : slice constraints, scan shift mode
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

# The memories have a typical view only, so their own delays are derated by
# 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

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
# The ring chain runs from slice to slice, so the shift period less
# clock-to-q (50 ps), setup (30 ps) and setup uncertainty (27 ps) is shared in
# thirds between the sending slice, the wire and the receiving slice. Every
# other port takes the same budget.
#
#   period   shared   slice share    input delay    output delay
#    10000     9893   1/3 = 3298     50 + 6596     6596 + 30
#
# Delays are rounded to 10 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core chains (scan_in[5:0]) and core links
set core_inputs  [get_ports {scan_in[5:0] rst_n rec_valid rec_record* rec_engine* rec_tag* rec_reserved seq_watermark* quad_credit}]
set core_outputs [get_ports {scan_out[5:0] rec_credit rec_credit_reserved seq_accept_valid seq_accept_engine* seq_accept_tag* quad_valid quad_data*}]
set_input_delay  {*}$core_clock -max 6650 $core_inputs
set_input_delay  {*}$core_clock -min    0 $core_inputs
set_output_delay {*}$core_clock -max 6630 $core_outputs
set_output_delay {*}$core_clock -min    0 $core_outputs

# Ring chain (scan_in[6]) and ring links
set ring_inputs  [get_ports {scan_in[6] ring_rst_n ring_in_valid ring_in_flit*}]
set ring_outputs [get_ports {scan_out[6] ring_out_valid ring_out_flit*}]
set_input_delay  {*}$ring_clock -max 6650 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 6630 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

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
