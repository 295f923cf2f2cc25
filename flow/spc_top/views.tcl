# =============================================================================
# views.tcl : spc_top abstract LEF or one corner's timing model
# =============================================================================

source [file dirname [info script]]/../common/kit.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set macros   {fakeram_256x64 fakeram7_128x64}

# One corner is loaded per session, and the slices are timed by their routed
# views of the same corner.
kit_read_libs $corner $macros [list $::env(SLICE_VIEW_DIR)/spc_slice_$corner.lib]
read_db $::env(INPUT_DB)
kit_settings

# The SPEF of the open extractor is read before the SDC, so that the port
# budgets count from the extracted clock arrivals, as at sign-off. The
# hand-off SDC is written from here with those references resolved, so that
# it stands without the script that the project's SDC sources.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }
  lib {
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  }
  sdc {
    write_sdc -no_timestamp $view_dir/$design.$::env(MODE).sdc
  }
}
