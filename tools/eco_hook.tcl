# =============================================================================
# eco_hook.tcl : laypnr netlist change on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# New netlist
# -----------------------------------------------------------------------------
# update_netlist pairs registers, blocks and ports by name, proves which nets
# of the routed design still carry the new netlist's signals, and keeps the
# cells that drive them. Only the logic whose function changed is replaced.
# New cells get a place near their pins, which the caller legalizes. Its
# return value is the number of nets whose pins changed.
proc eco_take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco_take_netlist: $changed nets with other pins"
  return $changed
}

# -----------------------------------------------------------------------------
# Repair of the new logic
# -----------------------------------------------------------------------------
# Ahead of detailed routing, repair_timing sizes every cell for slack and
# area, which on the first run of this ECO resized 4,599 cells of paths that
# met. -few_cells changes only the cells of failing paths.
proc eco_repair {setup_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
