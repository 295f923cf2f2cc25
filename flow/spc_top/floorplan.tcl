# =============================================================================
# floorplan.tcl : spc_top outline, slice rows, pins, taps and scan swap
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

stage_open_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline from the slice rows and strips
# -----------------------------------------------------------------------------
# Slices sit on a pitch that is a multiple of 0.432 um, the common multiple of
# the site (0.054) and the M5 track (0.048), so that every copy has its pins on
# the top's tracks. The channel takes up the rounding.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]]
if {[llength $slices] != 8} {
  error "expected 8 slices, found $slices"
}
set master       [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

set slice_pitch  [expr {0.432 * ceil(($slice_width + $channel) / 0.432 - 1e-6)}]
set channel      [expr {$slice_pitch - $slice_width}]
if {$channel > 12.0} {
  error "channel of $channel um between slices is over 12 um"
}

set margin_x     0.864
set margin_y     $core_margin
set row_height   0.27
set core_width   [expr {3 * $slice_pitch + $slice_width}]
set core_height  [expr {$row_height * ceil(($south_strip + 2 * $slice_height + $spine_height + $north_strip) / $row_height - 1e-6)}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

puts [format "outline: slice %.3f x %.3f um, channel %.3f um, core %.3f x %.3f um, die %.3f x %.3f um, ratio %.2f" \
  $slice_width $slice_height $channel $core_width $core_height $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Slices 0 to 3 form the upper row from west to east with their pins facing
# south onto the spine. Slices 4 to 7 form the lower row, mirrored (MX), so
# that their pins face north onto the same spine.
set lower_y [expr {$margin_y + $row_height * round($south_strip / $row_height)}]
set upper_y [expr {$lower_y + $slice_height + $row_height * round($spine_height / $row_height)}]

foreach name $slices {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * $slice_pitch}]
  if {$index < 4} {
    set y $upper_y
    set orientation R0
  } else {
    set y $lower_y
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %-9s %-2s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
check_macros

set spine_y0 [expr {$lower_y + $slice_height}]
set spine_y1 $upper_y
puts [format "strips: south %.3f um, spine %.3f um, north %.3f um" \
  [expr {$lower_y - $margin_y}] [expr {$spine_y1 - $spine_y0}] \
  [expr {$margin_y + $core_height - $upper_y - $slice_height}]]

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
# A halo of one channel width on each side removes the rows between slices, so
# the channels stay plain and no short row goes without a tap.
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $channel \
  -halo_width_y   $slice_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Geometry links on the north edge, quad ports on the south edge, and the ring,
# scan, clocks and resets on the west edge within the spine, where no slice
# blocks the low layers.
set_routing_layers -signal $signal_layers -clock $clock_layers

set north_pins {}
set south_pins {}
set west_pins  {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob -- $name {
    ge*     { lappend north_pins $name }
    qd*     { lappend south_pins $name }
    default { lappend west_pins $name }
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}]]

set pin_groups {}
foreach link {0 1 2 3} {
  lappend pin_groups -group_pins [get_ports ge${link}_*]
  lappend pin_groups -group_pins [get_ports qd${link}_*]
}
place_pins \
  -hor_layers       M4 \
  -ver_layers       M5 \
  -corner_avoidance 2.0 \
  -min_distance     2 -min_distance_in_tracks \
  -write_pin_placement $stage_dir/pins.tcl \
  {*}$pin_groups

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap $scan_enable

stage_save
