# =============================================================================
# finish.tcl : entry checks and saving of routed stages
# =============================================================================

# -----------------------------------------------------------------------------
# Entry to detailed routing
# -----------------------------------------------------------------------------
# The congestion report is written only where global routing overflows, so a
# report left by an earlier run is deleted first. Setup slack on the guides
# must lie above the floor (ps), since the detailed router only spends slack.
proc route_global {dir} {
  file delete $dir/congestion.rpt
  global_route -verbose -congestion_report_file $dir/congestion.rpt
}

proc route_entry_checks {dir slack_floor} {
  set congestion $dir/congestion.rpt
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflows, see $congestion"
  }

  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set out [open $dir/entry.rpt w]
  puts $out [format "%-12s %9.1f ps" setup_slack $setup]
  puts $out [format "%-12s %9.1f ps" hold_slack  $hold]
  puts $out [format "%-12s %9.1f ps" floor       $slack_floor]
  close $out
  if {$setup < $slack_floor} {
    error [format "setup slack %.1f ps on the guides is below the floor of %.1f ps" $setup $slack_floor]
  }
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The ASAP7 technology LEF holds no antenna rules, so the check is expected to
# find nothing. A violation stops the stage rather than being left to sign-off.
proc route_antennas {report} {
  set count [check_antennas -report_file $report]
  if {$count > 0} {
    error "$count antenna violations, see $report"
  }
}

# -----------------------------------------------------------------------------
# Router markers
# -----------------------------------------------------------------------------
proc route_marker_count {drc_report summary} {
  set count 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
    }
    close $channel
  }
  set out [open $summary w]
  puts $out "router_violations $count"
  close $out
  return $count
}

# -----------------------------------------------------------------------------
# Save a routed stage
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches from the design in memory. The netlist leaves out taps and
# fillers, which have no logic view.
proc route_save {physical_cells} {
  global stage_dir design platform_dir
  write_db  $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog -remove_cells $physical_cells $stage_dir/$design.v

  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_stage $stage_dir
  report_checks -path_delay min -group_path_count 20 -sort_by_slack > $stage_dir/hold.rpt
  set out [open $stage_dir/slack.rpt w]
  puts $out [format "%-12s %9.1f ps" setup_slack [sta::worst_slack -max]]
  puts $out [format "%-12s %9.1f ps" hold_slack  [sta::worst_slack -min]]
  close $out
}
