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
# Order by clock tree
# -----------------------------------------------------------------------------
# Once the tree is built, registers are taken leaf by leaf, walking the tree
# depth first from the clock port, so that most scan links join two registers
# of one leaf and the rest join leaves of one branch. A link between far
# branches needs hold cells, because the early and late derates apply to the
# whole unshared part of both clock paths. The walk always goes on to the
# branch whose registers lie nearest, and within a leaf to the nearest
# register, which keeps the links short.
proc scan_tree_fanout {net members} {
  set leaves   {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[dict exists $members [$inst getName]]} {
      lappend leaves $inst
      continue
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend branches $output
    }
  }
  list $leaves $branches
}

# Box of the registers under each net, {} where there are none
proc scan_tree_box {net members} {
  global scan_boxes
  lassign [scan_tree_fanout $net $members] leaves branches
  set box {}
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set box [scan_box_add $box [list $x $y $x $y]]
  }
  foreach branch $branches {
    set box [scan_box_add $box [scan_tree_box $branch $members]]
  }
  dict set scan_boxes [$net getName] $box
  return $box
}

proc scan_box_add {box other} {
  if {[llength $box] == 0} {
    return $other
  }
  if {[llength $other] == 0} {
    return $box
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]
}

proc scan_box_distance {box} {
  global scan_cursor
  lassign $scan_cursor x y
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

proc scan_tree_walk {net members} {
  global scan_boxes scan_cursor scan_walked
  lassign [scan_tree_fanout $net $members] leaves branches
  while {[llength $leaves] > 0} {
    set distances [lmap inst $leaves {
      lassign [$inst getLocation] x y
      scan_box_distance [list $x $y $x $y]
    }]
    set index  [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set inst   [lindex $leaves $index]
    set leaves [lreplace $leaves $index $index]
    lappend scan_walked $inst
    set scan_cursor [$inst getLocation]
  }
  set branches [lmap branch $branches {
    if {[llength [dict get $scan_boxes [$branch getName]]] == 0} continue
    set branch
  }]
  while {[llength $branches] > 0} {
    set distances [lmap branch $branches {scan_box_distance [dict get $scan_boxes [$branch getName]]}]
    set index    [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set branch   [lindex $branches $index]
    set branches [lreplace $branches $index $index]
    scan_tree_walk $branch $members
  }
}

proc scan_tree_order {flops port} {
  global scan_boxes scan_cursor scan_walked
  set block   [ord::get_db_block]
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] 1
  }
  set bterm       [$block findBTerm $port]
  set box         [$bterm getBBox]
  set scan_boxes  [dict create]
  set scan_cursor [list [$box xMin] [$box yMin]]
  set scan_walked {}
  scan_tree_box  [$bterm getNet] $members
  scan_tree_walk [$bterm getNet] $members
  if {[llength $scan_walked] != [llength $flops]} {
    error "scan_tree_order: [llength $scan_walked] of [llength $flops] registers reached from $port"
  }
  return $scan_walked
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
proc scan_domain_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $flops
}

# Cuts the ordered registers into as many equal chains as heads. A chain never
# ends on a synchronizer's first stage, because its scan output would then be
# a second path across the clock crossing. The chain count is fixed by the
# ports, so a chain over the length limit is stitched anyway and marked FAIL
# in the chain report. head_nets and tail_pins give, for each chain, the net
# that feeds its first SI and the pin that takes its last QN.
proc scan_connect {clock heads tails head_nets tail_pins ordered first_stage_pattern max_length report} {
  set block [ord::get_db_block]
  set count [llength $heads]
  set total [llength $ordered]
  if {$total < $count} {
    error "scan_stitch: $total flops on $clock for $count chains"
  }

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

    set net [lindex $head_nets $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block $inst]
    }
    set tail_pin [lindex $tail_pins $chain]
    if {[$tail_pin getNet] ne "NULL"} {
      $tail_pin disconnect
    }
    $tail_pin connect $net

    set tail [lindex $tails $chain]
    puts $channel "chain [lindex $heads $chain] $tail $clock [llength $members]"
    foreach inst $members {
      puts $channel "  [$inst getName]"
    }
    puts "scan_stitch: [lindex $heads $chain] -> $tail on $clock, [llength $members] flops"
  }
  close $channel
}

# Stitches every scan flop of one clock domain by location, after the first
# global placement.
proc scan_stitch {clock heads tails first_stage_pattern max_length report} {
  set block     [ord::get_db_block]
  set ordered   [scan_order [scan_domain_flops $clock] 5.0]
  set head_nets [lmap head $heads {scan_head_net $block $head}]
  set tail_pins [lmap tail $tails {
    scan_release_tail $block $tail
    $block findBTerm $tail
  }]
  scan_connect $clock $heads $tails $head_nets $tail_pins $ordered \
    $first_stage_pattern $max_length $report
}

# -----------------------------------------------------------------------------
# Stitching again behind the clock tree
# -----------------------------------------------------------------------------
# Every scan flop of one clock domain is stitched again in the order of the
# tree. The chains keep their heads, tails and lengths. The port buffers,
# which are kept from repair, stay in place: a chain starts behind the buffer
# of its head and ends at the input of the buffer of its tail. Repair buffers
# that fed only scan inputs are removed.
proc scan_port_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst isDoNotTouch]}
}

proc scan_feed_net {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1 && [scan_port_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc scan_tail_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [scan_port_buffer [$iterm getInst]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

proc scan_remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc scan_restitch {clock heads tails first_stage_pattern max_length report} {
  set block [ord::get_db_block]
  set flops [scan_domain_flops $clock]

  set head_nets {}
  foreach head $heads {
    lappend head_nets [scan_feed_net [scan_head_net $block $head]]
  }
  set tail_pins [lmap tail $tails {scan_tail_pin [$block findBTerm $tail]}]

  set old_nets {}
  foreach inst $flops {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [$input getNet]
      $input disconnect
    }
  }
  foreach pin $tail_pins {
    lappend old_nets [$pin getNet]
  }

  # A kept buffer refuses new connections, so the tail buffers are released
  # while the chains are rewired.
  set kept {}
  foreach pin $tail_pins {
    if {[$pin getTypeName] eq "dbITerm"} {
      lappend kept [$pin getInst]
      [$pin getInst] setDoNotTouch 0
    }
  }
  scan_connect $clock $heads $tails $head_nets $tail_pins [scan_tree_order $flops $clock] \
    $first_stage_pattern $max_length $report
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set removed [scan_remove_dead_buffers [lsort -unique $old_nets]]
  puts "scan_restitch: $clock chains ordered by clock leaf, $removed buffers on old links removed"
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

# -----------------------------------------------------------------------------
# Design rules on constant scan nets
# -----------------------------------------------------------------------------
# The enable is held by case analysis in both modes and the scan inputs in the
# functional one. The timer gives such nets no wire load, so repairs neither
# see their slew nor keep their buffers, and the upper levels of the enable
# tree reached 1.1 ns at placement. Their case analysis is lifted for one
# design-rule repair, and the caller reads the constraints again after it.
proc scan_repair_constant {ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design
}

# Every buffer and inverter of the enable tree is kept from later repairs,
# which would take them out or shrink them as cells without timing.
proc scan_enable_keep {port} {
  set block   [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set kept    0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "scan_enable_keep: $kept cells of the $port tree kept from repair"
}
