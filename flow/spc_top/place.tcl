# =============================================================================
# place.tcl : spc_top placement, scan stitching and repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl

stage_open
set_routing_layers -signal $signal_layers -clock $clock_layers

# Router settings kept in the database
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains and enable tree
# -----------------------------------------------------------------------------
set chain_file $stage_dir/scan_chains.txt
file delete $chain_file
scan_stitch $scan_core_clock $scan_core_heads $scan_core_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_stitch $scan_ring_clock $scan_ring_heads $scan_ring_tails \
  $sync_first_stage $scan_max_length $chain_file
scan_enable_tree $scan_enable BUFx4_ASAP7_75t_L 24
global_connect

global_placement -timing_driven -incremental -density $place_density
check_endpoints $stage_dir/unconstrained.rpt

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
place_port_buffers $port_buffer_cell

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
scan_repair_constant [list $scan_enable]
stage_timing
scan_enable_keep $scan_enable

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# The reserved quad bits are tied low through their port buffers, which are
# kept from repair, so one tie cell fed 16 of them across 430 um of the south
# strip, and its edge broke the slew limit. Each kept buffer behind a shared
# tie gets a tie cell of its own beside it.
set block  [ord::get_db_block]
set shared {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 3} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend shared $inst $iterm
    }
  }
}
set tie_count 0
set tie_nets  {}
foreach {inst tie} $shared {
  set name   port_tie_[incr tie_count]
  set copy   [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$copy findITerm [[$tie getMTerm] getName]] connect $output
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $output
  $inst setDoNotTouch 1
  lappend tie_nets [$tie getNet]
}
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
global_connect
puts "port ties: $tie_count port buffers given a tie cell of their own"

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
stage_scenes SS
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies {VDD VSS}
check_port_buffers
check_net_names

estimate_parasitics -placement
stage_save
