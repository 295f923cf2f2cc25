# =============================================================================
# clock.tcl : spc_top clock trees and repair behind them
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl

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
repair_timing -hold  -hold_margin  $repair_hold_margin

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
