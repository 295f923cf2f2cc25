# =============================================================================
# eco.tcl : spc_slice repair on global routes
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
repair_timing -hold  -hold_margin  $repair_hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $stage_dir/hold.rpt
stage_save
