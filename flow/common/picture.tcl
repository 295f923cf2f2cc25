# =============================================================================
# picture.tcl : layout picture of a saved DEF
# =============================================================================

source [file dirname [info script]]/kit.tcl

kit_read_lefs [split $::env(PICTURE_MACROS)] [split $::env(PICTURE_LEFS)]
read_def $::env(PICTURE_DEF)

# The offscreen view has no size of its own, so the area and scale are given.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set scale [expr {[lindex $area 2] / 3200.0}]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $scale $::env(PICTURE_FILE)
exit
