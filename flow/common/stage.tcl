# =============================================================================
# stage.tcl : opening and saving a layout stage
# =============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

set stage_dir $::env(STAGE_DIR)
set corner    SS
file mkdir $stage_dir

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
# The SDC carries the 5% derates and the setup uncertainty.
proc stage_timing {} {
  global sdc_file
  read_sdc_checked $sdc_file
}

# -----------------------------------------------------------------------------
# Open from the netlist or from the previous stage
# -----------------------------------------------------------------------------
proc stage_open_netlist {} {
  global design netlist corner kit_macros block_lefs block_libs
  kit_read_lefs $kit_macros $block_lefs
  kit_read_libs $corner $kit_macros [dict get $block_libs $corner]
  read_verilog $netlist
  link_design $design
  kit_settings
  stage_timing
}

# Behind the clock tree the clocks are propagated, and the SDC is read with
# clock_tree_built set, so its port budgets count from the mean clock arrival
# at the port registers.
proc stage_open {{clock_tree_built 0}} {
  global corner kit_macros block_libs
  kit_read_libs $corner $kit_macros [dict get $block_libs $corner]
  read_db $::env(INPUT_DB)
  kit_settings
  set ::clock_tree_built $clock_tree_built
  stage_timing
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
# The DEF goes to the open tools and to sign-off, which cannot read this
# database. The netlist leaves out the taps, which have no logic view.
proc stage_save {} {
  global stage_dir design
  write_db  $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $stage_dir/$design.v
  report_stage $stage_dir
}
