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

set worst   [worst_slack -$side]
set total   [total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "%s  flat %-8s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints (%s)" \
  $verdict $label $check $worst $total $failing $stem.$check.rpt]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
