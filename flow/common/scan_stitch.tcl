# =============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# =============================================================================

# -----------------------------------------------------------------------------
# Clock root of a register
# -----------------------------------------------------------------------------
# Follows the clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc scan_clock_root {net} {
  global scan_root_cache
  set name [$net getName]
  if {[info exists scan_root_cache($name)]} {
    return $scan_root_cache($name)
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [$inst findITerm A]
    } else {
      set root "unknown"
      break
    }
    if {[$next getNet] ne "NULL"} {
      set root [scan_clock_root [$next getNet]]
    }
  }
  set scan_root_cache($name) $root
  return $root
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# A head is a port (scan_in[0]) or a pin of a block (u_slice7/scan_out[6]).
proc scan_head_net {block head} {
  if {[string first / $head] >= 0} {
    set inst  [$block findInst [file dirname $head]]
    set iterm [$inst findITerm [file tail $head]]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_head_[$inst getName]_[incr ::scan_net_count]"]
      $iterm connect $net
    }
    return $net
  }
  set bterm [$block findBTerm $head]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $head]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie and any buffers behind it are
# removed once the port is taken off their net.
proc scan_release_tail {block tail} {
  set bterm [$block findBTerm $tail]
  set old   [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads  0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isBlock]} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Registers are taken in strips of strip_um from the south edge up, alternating
# west-east and east-west, and the run is cut into equal chains.
proc scan_order {flops strip_um} {
  set step  [expr {$strip_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    set box   [$inst getBBox]
    set strip [expr {int(([$box yMin] + [$box yMax]) / 2 / $step)}]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$strip % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $strip $x $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Stitches every scan flop of one clock domain into as many chains as heads.
# A chain never ends on a synchronizer's first stage, because its scan output
# would then be a second path across the clock crossing. The chain count is
# fixed by the ports, so a chain over the length limit is stitched anyway and
# marked FAIL in the chain report.
proc scan_stitch {clock heads tails first_stage_pattern max_length report} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "unknown"} {
      error "scan_stitch: no clock port found for [$inst getName]"
    }
    if {$root eq $clock} {
      lappend flops $inst
    }
  }

  set count [llength $heads]
  set total [llength $flops]
  if {$total < $count} {
    error "scan_stitch: $total flops on $clock for $count chains"
  }
  set ordered [scan_order $flops 5.0]

  set channel [open $report a]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] > $max_length} {
      puts "scan_stitch: FAIL chain [lindex $heads $chain] has [llength $members] flops, over the limit of $max_length"
      puts $channel "FAIL [lindex $heads $chain] [llength $members] over $max_length"
    }

    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $first_stage_pattern [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: chain [lindex $heads $chain] holds only first stages"
    }
    if {$index != $end} {
      set moved   [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $moved]
    }

    set net [scan_head_net $block [lindex $heads $chain]]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block $inst]
    }
    set tail [lindex $tails $chain]
    scan_release_tail $block $tail
    [$block findBTerm $tail] connect $net

    puts $channel "chain [lindex $heads $chain] $tail $clock [llength $members]"
    foreach inst $members {
      puts $channel "  [$inst getName]"
    }
    puts "scan_stitch: [lindex $heads $chain] -> $tail on $clock, [llength $members] flops"
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# The enable reaches every flop and clock gate. Loads are grouped by location,
# fanout at a time, each group gets a buffer at its centre, and the buffers are
# grouped again until one level fits under the port. Each buffer's output net
# takes the suffix _out, because a netlist in which a net and an instance share
# a name is refused downstream.
proc scan_enable_tree {port master fanout} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set buffer [$db findMaster $master]
  set net    [[$block findBTerm $port] getNet]

  # Buffers and inverter pairs that timing-driven placement put on the enable
  # are taken out first, so that the tree below is the only one.
  set loads   {}
  set drivers {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current inverted]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $kind]} {
        lappend drivers $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $kind]}]
      } elseif {$inverted} {
        error "scan_enable_tree: [$inst getName] ($kind) takes the enable inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $drivers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set insts   [lsort -unique [lmap iterm $loads {$iterm getInst}]]
    set ordered [scan_order $insts 10.0]
    set by_inst [dict create]
    foreach iterm $loads {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set next {}
    set group 0
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name    "scan_enable_l${level}_[incr group]"
      set inst    [odb::dbInst_create $block $buffer $name]
      set output  [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $output
      set x 0
      set y 0
      foreach member $members {
        foreach iterm [dict get $by_inst $member] {
          $iterm disconnect
          $iterm connect $output
        }
        set box [$member getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $inst setPlacementStatus PLACED
      set input [$inst findITerm A]
      $input connect $net
      lappend next $input
    }
    set loads $next
  }
  puts "scan_enable_tree: [llength $drivers] buffers removed, $level levels of $master built under $port"
}
