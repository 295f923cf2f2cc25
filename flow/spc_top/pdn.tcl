# =============================================================================
# pdn.tcl : spc_top power grid, M1 to M9
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl

stage_open

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the strips and the spine. M7 reaches down to
# the slices' M6 straps, and M8/M9 carry the current from the bumps. A pair of
# M9 straps every 17.5 um puts one strap of each supply under every bump at a
# bump pitch of 35 um. M8 has a pair every 8.75 um, which halves the run along
# M7 to the next M8 strap, where the drop into the west slices was found.
# pdngen's default via arrays break the via spacing rules above M6, so the
# M6-M7 and M8-M9 arrays get a wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 8.75 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 17.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Slice grid
# -----------------------------------------------------------------------------
# The slices' supply pins are their M6 straps, which the top's M7 straps cross.
# Sign-off feeds a slice's current into the middle of each M6 strap, whose
# 0.288 um width made the run to the next M7 strap the largest part of the
# drop. Over the slices M7 therefore has a pair every 5.4 um.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies {VDD VSS}

stage_save
