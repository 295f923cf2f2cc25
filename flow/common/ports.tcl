# =============================================================================
# ports.tcl : buffers on the input and output ports
# =============================================================================

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# buffer_ports leaves out inputs under case analysis (scan_en and scan_in in
# the functional SDC), so each of those gets its buffer from insert_buffer at
# the port's own pin. Every port buffer is then kept from repair, because
# setup repair otherwise takes some out or turns them into inverter pairs.
proc place_port_buffers {buffer_cell} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count  0
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net   [$bterm getNet]
    if {$net eq "NULL" || [port_net_buffered $net]} {
      continue
    }
    set box [$bterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $port] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "place_port_buffers: $count ports under case analysis buffered"

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [port_net_buffered $net]} {
      [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    }
  }
}

# A port net counts as buffered when its only cell pin is that of one buffer.
# An input that nothing reads (reserved record bits) needs no buffer.
proc port_net_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 1
  }
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^(BUF|HB)} [$master getName]]
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Clock ports go to the root buffer of their tree and are left out.
proc check_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach port [all_inputs] {
    if {$port ni [all_inputs -no_clocks]} {
      lappend clock_ports [get_full_name $port]
    }
  }
  set open {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    if {![port_net_buffered $net]} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] ports without a buffer: [lrange $open 0 9]"
  }
  puts "check_port_buffers: every data port buffered"
}
