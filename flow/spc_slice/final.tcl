# =============================================================================
# final.tcl : spc_slice final checks, DEF and netlist
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/finish.tcl

stage_open 1

# -----------------------------------------------------------------------------
# Checks on the routed database
# -----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies {VDD VSS}
route_antennas $stage_dir/antenna.rpt

detailed_route -check_only -output_drc $stage_dir/route_drc.rpt
if {[route_marker_count $stage_dir/route_drc.rpt $stage_dir/markers.rpt] > 0} {
  error "router markers left, see $stage_dir/route_drc.rpt"
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
route_save {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
