# =============================================================================
# floorplan.tcl : spc_slice outline, banks, pins, taps and scan swap
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

stage_open_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline from the netlist's area
# -----------------------------------------------------------------------------
# The core holds the scan netlist's cells at the target utilization, plus the
# banks. Sizes snap to the site (0.054 um) and the row (0.27 um).
set bin_banks  [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bin_master} continue
  $inst getName
}]]
set desc_banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $desc_master} continue
  $inst getName
}]]
if {[llength $bin_banks] != 4 || [llength $desc_banks] != 2} {
  error "expected 4 bin banks and 2 descriptor banks, found $bin_banks and $desc_banks"
}

set macro_area 0.0
foreach name [concat $bin_banks $desc_banks] {
  set master [[$block findInst $name] getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area [scan_area]
set core_area [expr {$cell_area / $utilization + $macro_area}]

set site_width 0.054
set row_height 0.27
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect_ratio / $row_height)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Bin banks stand in two columns on the west (lanes 0, 1) and east (lanes 2, 3)
# edges, and the descriptor banks side by side on the north edge between them.
# Every bank has its pins on its west edge, so the west column and the east
# descriptor bank are mirrored (MY) to face the logic.
proc snap {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

set core     [$block getCoreArea]
set core_x0  [expr {double([$core xMin]) / $dbu}]
set core_y0  [expr {double([$core yMin]) / $dbu}]
set core_x1  [expr {double([$core xMax]) / $dbu}]
set core_y1  [expr {double([$core yMax]) / $dbu}]

set bin_width   [expr {double([[[$block findInst [lindex $bin_banks 0]] getMaster] getWidth]) / $dbu}]
set bin_height  [expr {double([[[$block findInst [lindex $bin_banks 0]] getMaster] getHeight]) / $dbu}]
set desc_width  [expr {double([[[$block findInst [lindex $desc_banks 0]] getMaster] getWidth]) / $dbu}]
set desc_height [expr {double([[[$block findInst [lindex $desc_banks 0]] getMaster] getHeight]) / $dbu}]

set west_x  $core_x0
set east_x  [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $bin_width}] $site_width]}]

# The banks' M4 pins lie 0.060 um above a 0.048 um grid of their own. Bank
# rows therefore snap to 2.16 um from the die origin, the common multiple of
# the row and the M4 track pitch, which puts every pin on a track. Off track,
# the router finds no access to them (DRT-0073).
set bank_pitch_y 2.16
set upper_y [snap [expr {$core_y1 - $bin_height}] $bank_pitch_y]
set lower_y [snap [expr {$upper_y - $bin_height}] $bank_pitch_y]
set desc_y  [snap [expr {$core_y1 - $desc_height}] $bank_pitch_y]
set middle  [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0) / 2}] $site_width]}]

set placements [list \
  [lindex $bin_banks 0]  $west_x  $upper_y MY \
  [lindex $bin_banks 1]  $west_x  $lower_y MY \
  [lindex $bin_banks 2]  $east_x  $upper_y R0 \
  [lindex $bin_banks 3]  $east_x  $lower_y R0 \
  [lindex $desc_banks 0] [expr {$middle - [snap $desc_width $site_width] - $site_width}] $desc_y R0 \
  [lindex $desc_banks 1] [expr {$middle + $site_width}] $desc_y MY]

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-2s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
check_macros

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
# Rows are cut back by the halo around each bank, which keeps cells off the
# bank edges and leaves no row piece narrower than the tap pitch.
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every port lies on the south edge, which faces the spine. The lower row of
# the top mirrors the slice, so the same order serves both rows.
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins \
  -hor_layers       M4 \
  -ver_layers       $pin_layer \
  -exclude          top:* \
  -exclude          left:* \
  -exclude          right:* \
  -corner_avoidance 2.0 \
  -min_distance     2 -min_distance_in_tracks \
  -write_pin_placement $stage_dir/pins.tcl \
  -group_pins       [get_ports {rec_*}] \
  -group_pins       [get_ports {seq_*}] \
  -group_pins       [get_ports {quad_*}] \
  -group_pins       [get_ports {ring_in_* ring_out_*}]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap $scan_enable

stage_save
