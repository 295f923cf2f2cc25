# =============================================================================
# extract.tcl : routed wires to SPEF
# =============================================================================

source [file dirname [info script]]/kit.tcl

# The layout is read from its DEF, because this extractor cannot read the
# router's database.
kit_read_lefs {fakeram_256x64 fakeram7_128x64} $::env(BLOCK_LEFS)
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance, so each cut layer takes the
# kit's value per via from its RC settings (kohm there, ohm in the database).
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
