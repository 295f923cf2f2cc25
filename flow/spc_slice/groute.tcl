# =============================================================================
# groute.tcl : spc_slice repair on global routes
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl

stage_open 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0
# Ends that already meet the margin are left alone. Without that the repair
# padded 801 ends that met it, with 533 buffers, although none missed.
repair_timing -hold  -hold_margin  $repair_hold_margin -hold_missed_only

# -----------------------------------------------------------------------------
# Hold at the fast corner and in scan shift
# -----------------------------------------------------------------------------
stage_scenes {SS FF}
estimate_parasitics -global_routing
# The repair aims 4 ps past the scene margin, because legalization and the
# final global routes took up to 7 ps back, and sign-off then read a scan
# input path 0.07 ps short.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin [expr {$repair_hold_margin_scenes + 4}] -hold_missed_only
set_dont_use $hold_delay_cells

detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $stage_dir/hold.rpt
report_hold_scenes $stage_dir/hold_scenes.rpt $hold_scenes
check_port_buffers
stage_save
