# =============================================================================
# eco_common.tcl : bookkeeping of ECOs on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Cells as routed
# -----------------------------------------------------------------------------
proc inst_state {inst} {
  set location [$inst getLocation]
  list [[$inst getMaster] getName] {*}$location [$inst getOrient]
}

proc inst_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Each pin with its net, NULL where it has none
proc inst_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins [[$iterm getMTerm] getName] NULL
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc eco_snapshot {} {
  set routed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [inst_state $inst] [inst_nets $inst] [inst_pins $inst]]
  }
  return $routed
}

# -----------------------------------------------------------------------------
# Legalize the new and changed cells
# -----------------------------------------------------------------------------
# Cells that are as routed are locked, so that only new, resized and moved
# cells are placed.
proc eco_legalize {routed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [inst_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------
# Every net of a new, moved, resized or removed cell loses its wires, and with
# compare_nets also both nets of each pin that changed nets. A hardened block
# with some such pins keeps the wires of its other pins.
proc eco_changed_nets {routed {compare_nets 0}} {
  set block [ord::get_db_block]
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [inst_state $inst]} {
      foreach net [inst_nets $inst] {
        dict set changed_nets $net 1
      }
    } elseif {$compare_nets} {
      set before [lindex [dict get $routed $name] 2]
      dict for {pin net} [inst_pins $inst] {
        set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : "NULL"}]
        if {$old ne $net} {
          foreach changed [list $old $net] {
            if {$changed ne "NULL"} {
              dict set changed_nets $changed 1
            }
          }
        }
      }
    }
  }
  dict for {name state} $routed {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex $state 1] {
        dict set changed_nets $net 1
      }
    }
  }
  return [dict keys $changed_nets]
}

proc eco_destroy_wires {nets} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
# Standard cells without fillers, and the core less the macros, both in um2.
proc eco_std_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc eco_cell_room {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
