# =============================================================================
# setup.tcl : spc_slice design settings
# =============================================================================

set design         spc_slice
set netlist        $::env(NETLIST)
set sdc_file       $::env(SDC)
set shift_sdc_file $::env(SHIFT_SDC)
set kit_macros     {fakeram_256x64 fakeram7_128x64}
set block_lefs     {}
set block_libs     {SS {} FF {} TT {}}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization   0.50
set aspect_ratio  1.10
set core_margin   1.08
set macro_halo    2.0
set tap_distance  15
set bin_master    fakeram_256x64
set desc_master   fakeram7_128x64

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layer     M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.62

# Repair aims past zero slack because legalization and the clock tree give
# some of it back.
set repair_setup_margin 30

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the
# repair keeps 10 ps in hand.
set repair_hold_margin        10

# At the fast corner and in scan shift a 10 ps margin more than doubled the
# hold buffers, so those scenes keep 4 ps. The HB delay cells, which the
# platform bars with the other *xp* cells, are allowed for hold alone.
set repair_hold_margin_scenes 4
set hold_delay_cells          {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_enable      scan_en
set scan_core_clock  clk
set scan_ring_clock  ring_clk
set scan_core_heads  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_core_tails  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set scan_ring_heads  {scan_in[6]}
set scan_ring_tails  {scan_out[6]}
set scan_max_length  2000
set sync_first_stage {*stage1_reg*}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set port_buffer_cell BUFx4_ASAP7_75t_L
