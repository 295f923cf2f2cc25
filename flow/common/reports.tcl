# =============================================================================
# reports.tcl : timing, area and worst-path class reports
# =============================================================================

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
# A path is put down to placement when its nets take a quarter of its data
# delay, one net takes 30 ps, or its stages average over 45 ps (loads that wire
# length makes heavy), to the port budget when it starts or ends at a port, and
# otherwise to logic depth.
proc report_path_classes {file count} {
  set json_file [file rootname $file].json
  report_checks -path_delay max -group_path_count $count -sort_by_slack \
    -format json > $json_file
  set channel [open $json_file]
  set checks  {}
  set points  {}
  set inside  0
  foreach line [split [read $channel] \n] {
    if {[regexp {"source_path": \[} $line]} {
      set inside 1
      set points {}
    } elseif {$inside && [regexp {^  \],?$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {"instance": "(.*)"} $line -> instance]} {
      lappend points [list $instance]
    } elseif {$inside && [regexp {"arrival": ([-0-9.e+]+)} $line -> arrival]} {
      lset points end [list [lindex $points end 0] $arrival]
    } elseif {[regexp {^  "endpoint": "(.*)"} $line -> endpoint]} {
      set end $endpoint
    } elseif {[regexp {^  "slack": ([-0-9.e+]+)} $line -> slack]} {
      lappend checks [list $end $slack $points]
    }
  }
  close $channel

  set out [open $file w]
  puts $out [format "%-8s  %-6s  %-7s  %-9s  %-7s  %-7s  %-12s  %s" \
    slack_ps stages cell_ps per_stage net_ps max_net class endpoint]
  set tally [dict create]
  foreach check $checks {
    lassign $check end slack points
    set cell_delay 0.0
    set net_delay  0.0
    set worst_net  0.0
    set stages     0
    set from_port  [expr {[lindex $points 0 0] eq ""}]
    set to_port    [expr {[lindex $points end 0] eq ""}]
    set kind       out
    set last       ""
    if {!$from_port} {
      set cell_delay [expr {[lindex $points 0 1] * 1e12}]
      set stages     1
    }
    foreach point $points {
      set arrival [expr {[lindex $point 1] * 1e12}]
      if {$last ne ""} {
        set kind [expr {$kind eq "in" ? "out" : "in"}]
        set step [expr {$arrival - $last}]
        if {$kind eq "in"} {
          set net_delay [expr {$net_delay + $step}]
          set worst_net [expr {max($worst_net, $step)}]
        } else {
          set cell_delay [expr {$cell_delay + $step}]
          incr stages
        }
      }
      set last $arrival
    }
    set data  [expr {$cell_delay + $net_delay}]
    set per_stage [expr {$stages > 0 ? $cell_delay / $stages : 0.0}]
    if {$data > 0 && ($net_delay > 0.25 * $data || $worst_net > 30.0 || $per_stage > 45.0)} {
      set class placement
    } elseif {$from_port || $to_port} {
      set class port_budget
    } else {
      set class logic_depth
    }
    dict incr tally $class
    puts $out [format "%-8.1f  %-6d  %-7.1f  %-9.1f  %-7.1f  %-7.1f  %-12s  %s" \
      [expr {$slack * 1e12}] $stages $cell_delay $per_stage $net_delay \
      $worst_net $class $end]
  }
  puts $out "classes: $tally"
  close $out
}

# -----------------------------------------------------------------------------
# Threshold voltage mix
# -----------------------------------------------------------------------------
# SLVT may take at most 35% of the standard cells.
proc report_vt_mix {file} {
  set counts [dict create L 0 SL 0]
  set total  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set out [open $file w]
  foreach vt {L SL} {
    puts $out [format "%-4s %8d  %5.1f%%" $vt [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  close $out
}

# -----------------------------------------------------------------------------
# Hold by scene
# -----------------------------------------------------------------------------
proc report_hold_scenes {file scenes} {
  set out [open $file w]
  foreach scene $scenes {
    puts $out [format "%-10s %9.1f ps" $scene [sta::worst_slack -min -scene $scene]]
  }
  close $out
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------
proc report_stage {dir} {
  report_wns > $dir/wns.rpt
  report_tns > $dir/tns.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {cap slew fanout} > $dir/setup.rpt
  report_design_area > $dir/area.rpt
  report_path_classes $dir/path_classes.rpt 20
  report_vt_mix $dir/vt_mix.rpt
  report_wns
  report_tns
  report_design_area
}
