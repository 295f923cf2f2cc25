# =============================================================================
# place.tcl : spc_slice placement, scan stitching and repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl

stage_open
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains and enable tree
# -----------------------------------------------------------------------------
set chain_file $stage_dir/scan_chains.txt
file delete $chain_file
scan_stitch $scan_core_clock $scan_core_heads $scan_core_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_stitch $scan_ring_clock $scan_ring_heads $scan_ring_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_enable_tree $scan_enable BUFx4_ASAP7_75t_L 24
global_connect

global_placement -timing_driven -incremental -density $place_density
check_endpoints $stage_dir/unconstrained.rpt

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
place_port_buffers $port_buffer_cell

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
scan_repair_constant [list $scan_enable]
stage_timing
scan_enable_keep $scan_enable

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
stage_scenes SS
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies {VDD VSS}
check_port_buffers
check_net_names

estimate_parasitics -placement
stage_save
