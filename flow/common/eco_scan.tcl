# =============================================================================
# eco_scan.tcl : final netlist with the base's scan chains
# =============================================================================

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Chains of the base
# -----------------------------------------------------------------------------
# The chain report of the base's clock stage gives, for each clock, the heads
# and tails in order and the flops of every chain.
proc eco_base_chains {file} {
  set chains [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) \d+$} $line -> head tail clock]} {
      dict lappend chains $clock [list $head $tail]
      set current $clock
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend chains $current.flops $name
    }
  }
  close $channel
  return $chains
}

# The base's order stands, less any flop that is gone. New flops go to the
# end, so that only the cuts between chains move.
proc eco_stitch_as_base {chains clock first_stage_pattern max_length report} {
  set block   [ord::get_db_block]
  set ordered {}
  set known   [dict create]
  foreach name [dict get $chains $clock.flops] {
    dict set known $name 1
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend ordered $inst
    }
  }
  set gone  [expr {[dict size $known] - [llength $ordered]}]
  set added {}
  foreach inst [scan_domain_flops $clock] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    }
  }
  set added [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added]

  set heads {}
  set tails {}
  foreach pair [dict get $chains $clock] {
    lappend heads [lindex $pair 0]
    lappend tails [lindex $pair 1]
  }
  set head_nets [lmap head $heads {scan_head_net $block $head}]
  set tail_pins [lmap tail $tails {
    scan_release_tail $block $tail
    $block findBTerm $tail
  }]
  scan_connect $clock $heads $tails $head_nets $tail_pins [concat $ordered $added] \
    $first_stage_pattern $max_length $report
  puts "eco_scan: $clock keeps [llength $ordered] flops in the base's order, $gone gone, [llength $added] added"
  return [list [llength $ordered] $gone [llength $added]]
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
stage_open_netlist
scan_swap $scan_enable

set chains     [eco_base_chains $::env(BASE_CHAINS)]
set chain_file $stage_dir/scan_chains.txt
file delete $chain_file
set out [open $stage_dir/scan_changes.rpt w]
puts $out [format "%-10s %8s %6s %6s" clock kept gone added]
foreach clock [list $scan_core_clock $scan_ring_clock] {
  lassign [eco_stitch_as_base $chains $clock $sync_first_stage $scan_max_length $chain_file] kept gone added
  puts $out [format "%-10s %8d %6d %6d" $clock $kept $gone $added]
}
close $out

write_verilog $stage_dir/$design.v
write_db $stage_dir/$design.odb
report_wns > $stage_dir/wns.rpt
report_tns > $stage_dir/tns.rpt
