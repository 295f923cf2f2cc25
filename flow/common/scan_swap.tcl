# =============================================================================
# scan_swap.tcl : replace plain flops with SDFH scan flops
# =============================================================================

# DFFHQN and SDFH both drive QN only, so the swap keeps the function. The scan
# path from SI to QN inverts, which the shift test accounts for. The pin sets
# differ, so each flop is created anew under its own name.
proc scan_swap {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable_net
  }

  set swapped 0
  set kept    {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
      if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend kept "[$inst getName] ($name)"
      }
      continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan_swap: $swapped flops replaced by SDFH"
  if {[llength $kept] > 0} {
    error "scan_swap: [llength $kept] sequential cells have no scan twin: [lrange $kept 0 9]"
  }
  return $swapped
}

# Standard-cell area in um2 as it will be once every flop has its scan twin.
proc scan_area {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
