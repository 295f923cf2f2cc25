# =============================================================================
# checks.tcl : constraint, macro and supply checks that stop a stage
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------
# Each object query is wrapped while the SDC is read, and every pattern is
# looked up alone, so a list with one stale name is caught too.
proc read_sdc_checked {file {mode ""}} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags    {}
      set patterns {}
      set quiet    0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -glob -- $word {
          -quiet   { set quiet 1 }
          -filter  -
          -of_objects {
            lappend flags $word [lindex $args [incr index]]
          }
          -*       { lappend flags $word }
          default  { lappend patterns {*}$word }
        }
      }
      if {!$quiet && [llength $patterns] == 0 && [llength [::sdc_plain_QUERY {*}$args]] == 0} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      if {!$quiet} {
        foreach pattern $patterns {
          if {[llength [::sdc_plain_QUERY -quiet {*}$flags $pattern]] == 0} {
            lappend ::sdc_unmatched "QUERY $pattern"
          }
        }
      }
      return [::sdc_plain_QUERY {*}$args]
    }]
  }

  if {$mode eq ""} {
    set failed [catch {read_sdc $file} message]
  } else {
    set failed [catch {read_sdc -mode $mode $file} message]
  }

  foreach query $queries {
    rename ::$query {}
    rename ::sdc_plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::sdc_unmatched] > 0} {
    error "constraints that match nothing in $file: [lrange $::sdc_unmatched 0 19]"
  }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# check_setup also lists an endpoint whose only path starts at an unclocked
# port, such as a reset synchronizer under set_max_delay. An endpoint counts as
# open only if no timed path reaches it.
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set channel [open $report]
  set lines   [split [read $channel] \n]
  close $channel

  set open {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set object  [get_pins -quiet $pattern]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $pattern]
    }
    if {[llength $object] > 0} {
      report_checks -to $object -format end > $report.path
      set channel [open $report.path]
      set timed   [regexp {\((MET|VIOLATED)\)} [read $channel]]
      close $channel
      file delete $report.path
      if {$timed} {
        continue
      }
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints or unclocked registers, see $report: [lrange $open 0 9]"
  }
  puts "check_endpoints: every endpoint timed"
}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
# Every block must be fixed inside the core, on the row and site grid, and clear
# of every other block.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set pitch_x [$site getWidth]
  set pitch_y [$site getHeight]
  set faults {}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $pitch_x || ([$box yMin] - [$core yMin]) % $pitch_y} {
      lappend faults "$name is off the site grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: $faults"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open  {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "check_supplies: every supply pin connected, grid of $nets whole"
}

# -----------------------------------------------------------------------------
# Names shared by a net and an instance
# -----------------------------------------------------------------------------
# Verilog keeps nets and instances in one name space, so readers downstream
# refuse a netlist in which the two share a name.
proc check_net_names {} {
  set block  [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared] > 0} {
    error "[llength $shared] nets share the name of an instance: [lrange $shared 0 9]"
  }
  puts "check_net_names: no net shares the name of an instance"
}
