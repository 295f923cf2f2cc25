# =============================================================================
# routed_views.tcl : routed block's abstract LEF or one corner's model
# =============================================================================

source [file dirname [info script]]/kit.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set macros   {fakeram_256x64 fakeram7_128x64}

# One corner is loaded per session. With several, every model takes the slow
# clock-to-output, which hides hold misses at the top.
kit_read_libs $corner $macros {}
read_db $::env(INPUT_DB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set design [[ord::get_db_block] getName]
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
