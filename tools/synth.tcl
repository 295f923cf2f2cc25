# ==============================================================================
# synth.tcl : gatesyn script for the slice and the top
# ==============================================================================

set start [clock milliseconds]
set args [dict merge {blackbox {} bins {} threads 4 slvt_limit 0.35} $argv]
foreach key {top out sdc rtl libs macro_libs lefs} {
  if {![dict exists $args $key]} {
    error "synth.tcl: missing argument '$key'"
  }
}
set top  [dict get $args top]
set out  [dict get $args out]
set rtl  [dict get $args rtl]
set bins [dict get $args bins]
file mkdir $out

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The sources are copied into the run folder and read from there, so that the
# equivalence check compares the netlist with exactly the RTL that was built,
# even if rtl/ changes during the run.
file delete -force $out/rtl
file mkdir $out/rtl
set copies {}
foreach source $rtl {
  set copy $out/rtl/[file tail $source]
  if {[file exists $copy]} {
    error "synth.tcl: two sources named [file tail $source]"
  }
  set channel [open $source r]
  set text [read $channel]
  close $channel

  # BINS_PER_SLICE is a package localparam, which no read option can override.
  if {$bins ne "" && [file tail $source] eq "spc_pkg.sv"} {
    if {![regsub {(BINS_PER_SLICE\s*=\s*)\d+} $text "\\1$bins" text]} {
      error "synth.tcl: no BINS_PER_SLICE in $source"
    }
  }

  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend copies $copy
}
set rtl $copies

set channel [open $out/rtl.f w]
puts $channel [join $rtl \n]
close $channel

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count [dict get $args threads]

# Standard cells first (they set ps and fF), macros last.
read_liberty [dict get $args libs]
read_liberty [dict get $args macro_libs]
read_lef [dict get $args lefs]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells kept out of the netlist
#   DFFHQx4, DFFLQx4, DFFASRHQN  no SDFH or SDFL twin for the scan swap
#   SDF*                         scan flops come from the layout's swap
#   DHL*, DLL*                   the design has no latches
#   ICG*                         only the instantiated ICGx1 gates are wanted
#   *x1p*, *xp*                  barred by the ASAP7 platform
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF*
  DHLx* DLLx*
  ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[dict get $args blackbox] ne ""} {
  read_rtl -top $top -blackbox [dict get $args blackbox] $rtl
} else {
  read_rtl -top $top $rtl
}

# Registers stay as written, with their own polarity, so that the equivalence
# check pairs them and the scan swap finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset pipeline flops have no reset of their own. Choices whose arms agree
# are rebuilt where needed so that a four-state netlist simulation shows no
# unknown value after reset where the RTL has none.
set_design_rules -needed_arms

read_sdc -read_dir /opt/signoff [dict get $args sdc]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out/stages
synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt

# Cell summary
set counts [dict create]
set total_area 0.0
set cells 0
set flops 0
set slvt 0
set gates 0
set boxes 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts $master
  set area [get_property $cell area]
  if {$area eq ""} {
    incr boxes
    continue
  }
  set total_area [expr {$total_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set limit [dict get $args slvt_limit]
set verdict [expr {$share <= $limit ? "met" : "MISSED"}]

set channel [open $out/cells.txt w]
puts $channel [format "%-28s %s" design $top]
if {$bins ne ""} {
  puts $channel [format "%-28s %s" BINS_PER_SLICE $bins]
}
puts $channel [format "%-28s %d" instances $cells]
puts $channel [format "%-28s %d" flops $flops]
puts $channel [format "%-28s %d" clock_gates $gates]
puts $channel [format "%-28s %d" black_boxes $boxes]
puts $channel [format "%-28s %.1f" area_um2 $total_area]
puts $channel [format "%-28s %d" slvt_cells $slvt]
puts $channel [format "%-28s %.1f%% (limit %.0f%%, %s)" slvt_share [expr {100 * $share}] [expr {100 * $limit}] $verdict]
puts $channel [format "%-28s %.1f" worst_slack_ps [worst_slack -max]]
puts $channel [format "%-28s %.0f" synthesis_seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $channel ""
puts $channel [format "%-28s %8s" cell count]
foreach master [lsort [dict keys $counts]] {
  puts $channel [format "%-28s %8d" $master [dict get $counts $master]]
}
close $channel

if {$verdict ne "met"} {
  puts stderr "synth.tcl: SLVT share [format %.1f [expr {100 * $share}]]% is over the limit"
  exit 3
}
