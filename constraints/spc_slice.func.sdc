# ============================================================================
# spc_slice.func.sdc : slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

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
# Scan shift is off in functional mode, so the scan muxes and clock gate test
# pins are held at 0.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The spine launches every slice input from a flop and registers every slice
# output, and the slice registers its inputs and drives its outputs from flops.
# The period less clock-to-q (50 ps), setup (30 ps) and setup uncertainty
# (27 ps) is shared evenly between the spine wire and the slice. The ring flit
# runs from slice to slice, so there the slice gets a third.
#
#   ports         period   shared   slice share    input delay    output delay
#   core links       909      802   1/2 =  401     50 +  401      401 + 30
#   ring reset      4000     3893   1/2 = 1946     50 + 1946
#   ring flit       4000     3893   1/3 = 1298     50 + 2596     2596 + 30
#
# Delays are rounded to 10 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Record, sequence and quad links
set core_inputs  [get_ports {rst_n rec_valid rec_record* rec_engine* rec_tag* rec_reserved seq_watermark* quad_credit}]
set core_outputs [get_ports {rec_credit rec_credit_reserved seq_accept_valid seq_accept_engine* seq_accept_tag* quad_valid quad_data*}]
set_input_delay  {*}$core_clock -max 450 $core_inputs
set_input_delay  {*}$core_clock -min   0 $core_inputs
set_output_delay {*}$core_clock -max 430 $core_outputs
set_output_delay {*}$core_clock -min   0 $core_outputs

# Ring reset
set_input_delay  {*}$ring_clock -max 2000 [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -min    0 [get_ports ring_rst_n]

# Ring flit
set ring_inputs  [get_ports {ring_in_valid ring_in_flit*}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit*}]
set_input_delay  {*}$ring_clock -max 2650 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 2630 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs are tied low outside test, and no flop takes SI while scan_en
# is low.
set_case_analysis 0 [get_ports scan_in*]

# The output delays only keep the timer from listing the scan outputs as
# unconstrained. Shift mode times the chains.
set_output_delay {*}$core_clock -max 0 [get_ports {scan_out[5:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[5:0]}]
set_output_delay {*}$ring_clock -max 0 [get_ports {scan_out[6]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[6]}]
# Scan outputs carry no data while scan_en is held low.
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. The ring node crosses only through
# two-flop synchronizers and through registers that load under a synchronized
# request and acknowledge, so each path is bounded to one core period and its
# hold check is dropped.

# Ring to core synchronizers and the held configuration, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to the asynchronous clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring synchronizers and the held status snapshot, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
