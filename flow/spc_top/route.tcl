# =============================================================================
# route.tcl : spc_top detailed routing and fill
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/finish.tcl

stage_open 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Guides and entry checks
# -----------------------------------------------------------------------------
# Routing starts only with no overflow and setup within 2% of the clock
# period (909 ps) on the guides.
set route_slack_floor -18
route_global $stage_dir
route_entry_checks $stage_dir $route_slack_floor
route_antennas $stage_dir/antenna_guides.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $stage_dir/route_drc.rpt \
  -verbose    1
route_marker_count $stage_dir/route_drc.rpt $stage_dir/markers.rpt
route_antennas $stage_dir/antenna.rpt

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
# Only the plain fillers are used, since decap cells put in after routing can
# come too close to the wires on M1. Each gap takes the threshold voltage of
# its neighbours, so both flavours are offered.
set fill_masters   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_masters]
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_net_names

route_save $physical_cells
