# =============================================================================
# eco.tcl : spc_slice final revision as an ECO on the base
# =============================================================================

source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# scan:   the final netlist with scan flops, stitched in the base's chain order
# layout: that netlist onto the base's routed database, new logic placed and
#         routed, outline, SRAMs, pins and grid kept
switch $::env(ECO_STEP) {
  scan    { source [file dirname [info script]]/../common/eco_scan.tcl }
  layout  { source [file dirname [info script]]/../common/netlist_eco.tcl }
  default { error "eco.tcl: unknown step $::env(ECO_STEP)" }
}
