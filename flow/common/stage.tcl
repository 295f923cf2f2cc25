# =============================================================================
# stage.tcl : opening and saving a layout stage
# =============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/ports.tcl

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
# at the port registers. The functional constraints are read into a mode
# named func before anything else, because the first mode that is named
# later would replace the default one and drop its constraints.
proc stage_open {{clock_tree_built 0}} {
  global corner kit_macros block_libs
  set_mode func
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
# Scenes of both modes
# -----------------------------------------------------------------------------
# Repair sees scan shift as well as the functional mode, since the scan inputs
# are constant in func mode and their nets would be left unbuffered and
# without hold repair. Libraries of another corner must go into scenes of
# their own, because a library read alone gives its delays to the whole
# session. The first scene is the slow corner in func mode, which every
# command without a scene still reports. Behind the tree the shift SDC is read
# once the tree is built, so that its port budgets follow it.
proc stage_scenes {corners} {
  global corner kit_macros block_libs shift_sdc_file
  set session [kit_lib_files $corner $kit_macros [dict get $block_libs $corner]]
  set libs    [dict create]
  foreach scene_corner $corners {
    dict set libs $scene_corner [kit_lib_files $scene_corner $kit_macros [dict get $block_libs $scene_corner]]
    foreach file [dict get $libs $scene_corner] {
      if {$file ni $session} {
        read_liberty $file
      }
    }
  }
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_sdc_checked $shift_sdc_file shift
    }
    foreach scene_corner $corners {
      define_scene ${mode}_[string tolower $scene_corner] -mode $mode -liberty [dict get $libs $scene_corner]
    }
  }
  if {$::clock_tree_built} {
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
  }
}

set hold_scenes {func_ss func_ff shift_ss shift_ff}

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
