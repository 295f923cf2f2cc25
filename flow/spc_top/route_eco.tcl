# =============================================================================
# route_eco.tcl : spc_top timing ECO on the routed database
# =============================================================================

source [file dirname [info script]]/setup.tcl

# Flat timing read the hold of the first scan flop behind scan_in[4] of slices
# 0 and 4 at FF 8.0 and 7.4 ps short, which the slice's timing view hides
# (run 011). Each of those slice pins gets a delay cell in front of it.
proc route_eco_insertions {} {
  foreach pin {u_slice0/scan_in[4] u_slice4/scan_in[4]} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name scan_head_delay -net_name scan_head_net
  }
}

source [file dirname [info script]]/../common/route_eco.tcl
