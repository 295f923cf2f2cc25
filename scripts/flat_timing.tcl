# ============================================================================
# flat_timing.tcl : flat slack of the top and its eight slices
# ============================================================================

set corner    $::env(CORNER)
set mode      $::env(MODE)
set slice_run $::env(SLICE_RUN)
set top_run   $::env(TOP_RUN)
set out_dir   $::env(OUT_DIR)
set slices    {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set label     "$mode $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A netlist or SPEF that sign-off has not written yet stops the run here, so
# that no slack is reported with a level's wires missing.
set slice_netlist $slice_run/layout/final.v
set slice_spef    $slice_run/parasitics/$corner.spef
set top_netlist   $top_run/layout/final.v
set top_spef      $top_run/parasitics/$corner.spef
set sdc_file      constraints/spc_top.$mode.sdc

set missing {}
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc_file] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  puts "FAIL  flat $label  missing [join $missing {, }] (sign off the level first)"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "FAIL  flat $label  corner must be SS (setup) or FF (hold)"
  exit 1
}
file mkdir $out_dir/lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's clock gates carry a `when` condition on their clock arcs, under
# which the timer passes no edge through a gate whose test enable is held at 1.
# The condition is dropped in a run-time copy, or every register behind a
# gate goes untimed in shift mode. Each session writes its own copy, since
# sessions of one corner run side by side.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $source]
  close $source
  regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
  set copy $out_dir/lib/asap7sc7p5t_SEQ_${vt}_${corner}_$mode.lib
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  read_liberty $copy
}
foreach memory {fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $slice_netlist
read_verilog $top_netlist
link_design spc_top

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's SDC holds no memory, so the slices' 10% derate on the typical-only
# memory views is repeated here.
foreach memory {fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$memory]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side  [expr {$corner eq "SS" ? "max" : "min"}]
set stem  $out_dir/$mode.$corner

report_parasitic_annotation > $stem.annotation.rpt
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stem.$check.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the port registers and across the slice boundary
# ----------------------------------------------------------------------------
# Insertion delay is the arrival of the rising edge at a register's clock pin,
# late at SS and early at FF. Skew across the boundary is the difference of
# the mean arrivals of the top registers that feed a slice and of the slice
# registers that they feed.
proc clock_pins_of {pins} {
  set clock_pins {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set clock_pin [get_pins -quiet [file dirname $name]/CLK]
    if {[llength $clock_pin]} {
      lappend clock_pins $clock_pin
    }
  }
  return [lsort -unique $clock_pins]
}

# One line for each clock that reaches the registers, and the mean arrival of
# each clock.
proc arrival_summary {label clock_pins} {
  global side
  set times [dict create]
  foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    set time   [get_property $pin arrival_${side}_rise]
    if {[llength $clocks] == 1 && $time ne ""} {
      dict lappend times [get_name $clocks] $time
    }
  }
  set lines {}
  set means [dict create]
  dict for {clock list} $times {
    set list [lsort -real $list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    dict set means $clock $mean
    lappend lines [format "%-40s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $label $clock [llength $list] \
      [lindex $list 0] $mean [lindex $list end] [expr {[lindex $list end] - [lindex $list 0]}]]
  }
  return [list $lines $means]
}

if {$mode eq "func"} {
  set clock_report [open $stem.clock.rpt w]
  puts $clock_report [format "%-40s %-9s %6s %8s %8s %8s %8s" registers clock count min_ps mean_ps max_ps spread]

  set inputs  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  set outputs [get_fanin -to [all_outputs] -startpoints_only -flat]
  puts $clock_report [join [lindex [arrival_summary "top, fed by input ports" [clock_pins_of $inputs]] 0] \n]
  puts $clock_report [join [lindex [arrival_summary "top, driving output ports" [clock_pins_of $outputs]] 0] \n]

  foreach slice $slices {
    set slice_inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
    set slice_inputs [lsearch -all -inline -not -regexp [lmap pin $slice_inputs {get_full_name $pin}] {/(clk|ring_clk)$}]
    set pins [get_pins $slice_inputs]
    set launch  {}
    foreach pin [clock_pins_of [get_fanin -to $pins -startpoints_only -flat]] {
      if {![string match $slice/* [get_full_name $pin]]} {
        lappend launch $pin
      }
    }
    set capture {}
    foreach pin [clock_pins_of [get_fanout -from $pins -endpoints_only -flat]] {
      if {[string match $slice/* [get_full_name $pin]]} {
        lappend capture $pin
      }
    }
    lassign [arrival_summary "$slice, top registers feeding it" $launch] launch_lines launch_means
    lassign [arrival_summary "$slice, its registers fed by the top" $capture] capture_lines capture_means
    puts $clock_report [join [concat $launch_lines $capture_lines] \n]
    dict for {clock mean} $capture_means {
      if {[dict exists $launch_means $clock]} {
        puts $clock_report [format "%-40s %-9s %+.1f ps" "$slice, skew across the boundary" $clock \
          [expr {$mean - [dict get $launch_means $clock]}]]
      }
    }
  }
  close $clock_report
}

set worst   [worst_slack -$side]
set total   [total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "%s  flat %-8s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints (%s)" \
  $verdict $label $check $worst $total $failing $stem.$check.rpt]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
