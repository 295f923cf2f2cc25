# =============================================================================
# kit.tcl : ASAP7 libraries, wire values and cell restrictions
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
# The design uses LVT and SLVT cells only, as synthesis and the equivalence
# check do, so RVT is never read.
proc kit_read_lefs {macros block_lefs} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------
# Cell libraries go first because the first library read sets the units (ps,
# fF). The SRAM views are typical only, so one file serves every corner.
proc kit_lib_files {corner macros block_libs} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return [concat $files $block_libs]
}

proc kit_read_libs {corner macros block_libs} {
  foreach file [kit_lib_files $corner $macros $block_libs] {
    read_liberty $file
  }
}

# -----------------------------------------------------------------------------
# Wire values and cells kept from repair
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is built, because the stock
# value (51 ohm/um) is close to M2.
proc kit_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}
