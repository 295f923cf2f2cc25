# =============================================================================
# clock.tcl : spc_slice clock trees and repair behind them
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl

stage_open
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf                BUFx12f_ASAP7_75t_L \
  -buf_list                {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets

# -----------------------------------------------------------------------------
# Scan chains in tree order
# -----------------------------------------------------------------------------
# Stitched by location, 2,671 of the 2,927 hold buffers went onto scan links
# between registers of different leaves. The new links can be long where a
# branch ends, so the design rules are repaired again, with the scan inputs
# live. The constraints are read again below.
set chain_file $stage_dir/scan_chains.txt
file delete $chain_file
scan_restitch $scan_core_clock $scan_core_heads $scan_core_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_restitch $scan_ring_clock $scan_ring_heads $scan_ring_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_repair_constant [list $scan_enable scan_in*]

# The port budgets count from the mean arrival at the port registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc_checked $sdc_file
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair behind the tree
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold  -hold_margin  $repair_hold_margin -hold_missed_only

# -----------------------------------------------------------------------------
# Hold at the fast corner and in scan shift
# -----------------------------------------------------------------------------
stage_scenes {SS FF}
estimate_parasitics -placement
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $repair_hold_margin_scenes -hold_missed_only
set_dont_use $hold_delay_cells

detailed_placement
check_placement -verbose

check_macros
check_supplies {VDD VSS}

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $stage_dir/hold.rpt
report_hold_scenes $stage_dir/hold_scenes.rpt $hold_scenes
check_port_buffers
stage_save
