# ============================================================================
# spc_top.func.sdc : top constraints, functional mode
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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Geometry links
set_input_delay  {*}$core_clock -max 590 [get_ports {ge*_valid ge*_record*}]
set_input_delay  {*}$core_clock -min   0 [get_ports {ge*_valid ge*_record*}]
set_output_delay {*}$core_clock -max 590 [get_ports ge*_credit]
set_output_delay {*}$core_clock -min   0 [get_ports ge*_credit]

# Quad ports
set_input_delay  {*}$core_clock -max 410 [get_ports qd*_ready]
set_input_delay  {*}$core_clock -min   0 [get_ports qd*_ready]
set_output_delay {*}$core_clock -max 410 [get_ports {qd*_valid qd*_quad*}]
set_output_delay {*}$core_clock -min   0 [get_ports {qd*_valid qd*_quad*}]

# Register ring
set_input_delay  {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_flit*}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {ring_in_valid ring_in_flit*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring_clock -min    0 [get_ports {ring_out_valid ring_out_flit*}]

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
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs are tied low outside test, and no flop takes SI while scan_en
# is low.
set_case_analysis 0 [get_ports scan_in*]

# The output delays only keep the timer from listing the scan outputs as
# unconstrained. Shift mode times the chains.
set_output_delay {*}$core_clock -max 0 [get_ports {scan_out[55:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[55:0]}]
set_output_delay {*}$ring_clock -max 0 [get_ports {scan_out[56]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[56]}]
# Scan outputs carry no data while scan_en is held low.
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. The top's ring node crosses only through
# two-flop synchronizers and through registers that load under a synchronized
# request and acknowledge, so each path is bounded to one core period and its
# hold check is dropped. The slices keep their crossings inside.

# Ring to core synchronizers and the held configuration, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to the asynchronous clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring synchronizers and the held status snapshot, bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
