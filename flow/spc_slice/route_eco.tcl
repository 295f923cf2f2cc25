# =============================================================================
# route_eco.tcl : spc_slice timing ECO on the routed database
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_eco.tcl
