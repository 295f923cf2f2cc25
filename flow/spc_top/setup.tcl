# =============================================================================
# setup.tcl : spc_top design settings
# =============================================================================

set design         spc_top
set netlist        $::env(NETLIST)
set sdc_file       $::env(SDC)
set shift_sdc_file $::env(SHIFT_SDC)
set kit_macros     {fakeram_256x64 fakeram7_128x64}
set block_lefs     [list build/spc_slice/views/spc_slice.lef]

# Placement times the slices by the views of the placed slice. The clock tree
# and later stages use those written behind the slice's own tree.
set timing_dir $::env(SLICE_TIMING)
set block_libs [dict create]
foreach view_corner {SS TT FF} {
  dict set block_libs $view_corner [list $timing_dir/spc_slice_$view_corner.lib]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Strip heights from south to north. Each slice row takes the slice's own
# height.
set slice_master  spc_slice
set south_strip   5.40
set spine_height  40.50
set north_strip   10.80
set channel       10.80
set core_margin   1.08
set slice_halo_y  1.08
set tap_distance  15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.55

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
set scan_core_heads  {scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55]}
set scan_core_tails  {scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55]}
set scan_ring_heads  {u_slice7/scan_out[6]}
set scan_ring_tails  {scan_out[56]}
set scan_max_length  2000
set sync_first_stage {*stage1_reg*}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set port_buffer_cell BUFx4_ASAP7_75t_L
