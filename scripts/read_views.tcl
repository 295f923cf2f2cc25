# ============================================================================
# read_views.tcl : one corner's hand-off views read back
# ============================================================================

source [file dirname [info script]]/../flow/common/kit.tcl

set step     $::env(READ_STEP)
set view_dir $::env(VIEW_DIR)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
set macros   {fakeram_256x64 fakeram7_128x64}
set failures 0

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Reading and results
# ----------------------------------------------------------------------------
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

# A view that is missing or stops its reader ends the session here, since
# nothing after it can be measured.
proc read_view {command file args} {
  if {![file isfile $file]} {
    fail "read $file: missing"
    finish
  }
  if {[catch {$command {*}$args $file} message]} {
    fail "read $file: $message"
    finish
  }
  puts "PASS  read $file"
}

# Pins of two views, as dicts of name to direction
proc compare_pins {check first first_view second second_view} {
  set differences 0
  foreach name [lsort [dict keys $first]] {
    if {![dict exists $second $name]} {
      fail "$check: $name is in the $first_view but not in the $second_view"
      incr differences
    } elseif {[dict get $second $name] ne [dict get $first $name]} {
      fail "$check: $name is [dict get $first $name] in the $first_view, [dict get $second $name] in the $second_view"
      incr differences
    }
  }
  foreach name [lsort [dict keys $second]] {
    if {![dict exists $first $name]} {
      fail "$check: $name is in the $second_view but not in the $first_view"
      incr differences
    }
  }
  if {!$differences} {
    puts "PASS  $check: [dict size $first] pins of the $first_view equal the $second_view's, names and directions"
  }
  return $differences
}

# ----------------------------------------------------------------------------
# Arc sample
# ----------------------------------------------------------------------------
# Every input group is timed for setup and hold to its clock, and every
# output group for its latest and earliest clock-to-output time. A group's
# figure is the worst over its bits.
set input_groups  {}
set output_groups {}
foreach n {0 1 2 3} {
  lappend input_groups  ge${n}_valid ge${n}_record qd${n}_ready
  lappend output_groups ge${n}_credit qd${n}_valid qd${n}_quad
}
lappend input_groups  ring_in_valid ring_in_flit
lappend output_groups ring_out_valid ring_out_flit

proc to_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc worst_path {arc ports} {
  set side [expr {$arc in {setup clock_out_max} ? "max" : "min"}]
  if {$arc in {setup hold}} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {![$end is_check] && ![$end is_output_delay]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Setup and hold requirements count from the clock edge at the block's
# clock pin and from the data arrival at the port, so that the port budget
# and its reference register drop out of the figure.
proc arc_figure {arc end} {
  set points  [get_property $end points]
  set start   [get_property [lindex $points 0] arrival]
  set arrival [to_ps [$end data_arrival_time]]
  set clock   [to_ps [$end target_clk_delay]]
  set margin  [to_ps [$end margin]]
  switch $arc {
    setup         { return [expr {$arrival - $start - $clock + $margin}] }
    hold          { return [expr {$clock - ($arrival - $start) + $margin}] }
    clock_out_max -
    clock_out_min { return $arrival }
  }
}

proc write_figures {file} {
  global input_groups output_groups
  set sink [open $file w]
  foreach {arcs groups} [list {setup hold} $input_groups {clock_out_max clock_out_min} $output_groups] {
    foreach group $groups {
      set ports {}
      foreach port [get_ports -quiet ${group}*] {
        regsub {\[[0-9]+\]$} [get_name $port] {} base
        if {$base eq $group} {
          lappend ports $port
        }
      }
      foreach arc $arcs {
        set end [expr {[llength $ports] ? [worst_path $arc $ports] : ""}]
        if {$end eq ""} {
          puts $sink [format "%s\t%s\t-\t-\t-" $group $arc]
          continue
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set pin   [get_full_name [get_property $end [expr {$arc in {setup hold} ? "startpoint" : "endpoint"}]]]
        puts $sink [format "%s\t%s\t%s\t%.2f\t%s" $group $arc $clock [arc_figure $arc $end] $pin]
      }
    }
  }
  close $sink
}

# ----------------------------------------------------------------------------
# Views as an integrator reads them
# ----------------------------------------------------------------------------
# The block's abstract and timing model are read with the kit's technology
# and cell LEFs only, and the model is timed in a wrapper under the same SDC.
if {$step eq "model"} {
  kit_read_lefs {} {}
  read_view read_lef     $view_dir/spc_top.lef
  read_view read_liberty $view_dir/spc_top_$corner.lib

  set db     [ord::get_db]
  set master [$db findMaster spc_top]
  set cell   [get_lib_cells -quiet */spc_top]
  if {$master eq "NULL" || $master eq "" || $cell eq ""} {
    fail "views: spc_top missing from the LEF or the Liberty view"
    finish
  }

  # Outline
  set micron [$db getDbuPerMicron]
  set width  [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  puts [format "SIZE  %.3f x %.3f um, class %s, Liberty area %.3f um2" \
    $width $height [$master getType] [get_property $cell area]]
  if {[$master getType] ne "BLOCK"} {
    fail "views: LEF macro spc_top is [$master getType], not BLOCK"
  }

  # LEF pins
  set lef_pins [dict create]
  foreach term [$master getMTerms] {
    switch [$term getSigType] {
      POWER   { set direction power }
      GROUND  { set direction ground }
      default { set direction [string tolower [$term getIoType]] }
    }
    dict set lef_pins [$term getName] $direction
  }

  # Liberty pins
  set lib_pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set lib_pins [get_name $bit] [get_property $bit direction]
      }
      $bits finish
    } else {
      dict set lib_pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish

  if {[compare_pins pins $lef_pins LEF $lib_pins "Liberty view"]} {
    finish
  }

  # Wrapper
  set buses [dict create]
  foreach name [dict keys $lib_pins] {
    set direction [dict get $lib_pins $name]
    if {$direction in {power ground}} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper $out_dir/spc_top_wrap.v
  set sink [open $wrapper w]
  puts $sink "module spc_top_wrap ([join [lsort [dict keys $buses]] {, }]);"
  foreach name [lsort [dict keys $buses]] {
    set indices [dict get $buses $name]
    set range   ""
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $sink "  [dict get $directions $name] ${range}$name;"
  }
  puts $sink "  spc_top u_block ([join [lmap name [lsort [dict keys $buses]] {format ".%s(%s)" $name $name}] {, }]);"
  puts $sink "endmodule"
  close $sink

  read_view read_verilog $wrapper
  if {[catch {link_design spc_top_wrap} message]} {
    fail "views: wrapper does not link: $message"
    finish
  }

  # The derate of the SDC stays on. The model's delay arcs are written
  # without it and take it here, while its check arcs already hold it and
  # are not derated again. With no register in the wrapper, the budgets
  # count from the clock edge at the pins.
  set ::clock_tree_built 1
  read_view read_sdc $view_dir/spc_top.views.sdc
  set_propagated_clock [all_clocks]
  write_figures $out_dir/model.tsv
  finish
}

# ----------------------------------------------------------------------------
# Netlist timing of the same corner
# ----------------------------------------------------------------------------
if {$step eq "netlist"} {
  kit_read_lefs $macros {}
  read_view read_lef $view_dir/spc_slice/spc_slice.lef
  read_view read_lef $view_dir/spc_top.lef
  kit_read_libs $corner $macros {}
  read_view read_liberty $view_dir/spc_slice/spc_slice_$corner.lib
  read_view read_verilog $view_dir/spc_top.v
  if {[catch {link_design spc_top} message]} {
    fail "netlist: spc_top does not link: $message"
    finish
  }

  # LEF pins against netlist ports
  set master [[ord::get_db] findMaster spc_top]
  set lef_pins [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$term getName] [$term getIoType]
    }
  }
  set ports [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    dict set ports [$term getName] [$term getIoType]
  }
  compare_pins ports $lef_pins LEF $ports netlist

  # Slice instances
  set slices 0
  set instances [[ord::get_db_block] getInsts]
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq "spc_slice"} {
      incr slices
    }
  }
  puts "NETLIST  [llength $instances] instances, $slices of spc_slice"
  if {$slices != 8} {
    fail "netlist: $slices instances of spc_slice, not 8"
  }

  # Parasitics and constraints, read as for the timing models
  read_view read_spef $view_dir/spc_top.spef

  # Drivers of nets without loads carry no parasitics, so only a driver
  # with loads counts as unannotated.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set block [ord::get_db_block]
  set dangling 0
  set bare {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      lappend bare $name
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      incr dangling
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        incr loads
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend bare $name
    } else {
      incr dangling
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
        || [regexp {Found ([1-9]\d*) partially unannotated} $annotation]} {
    fail "spef: annotation incomplete\n$annotation"
  } elseif {[llength $bare]} {
    fail "spef: [llength $bare] driven nets without parasitics, first [lrange $bare 0 4]"
  } else {
    puts "PASS  spef: every driven net annotated ($dangling drivers without loads left out)"
  }

  # Constraints
  set ::clock_tree_built 1
  read_view read_sdc $view_dir/spc_top.views.sdc
  set_propagated_clock [all_clocks]
  write_figures $out_dir/netlist.tsv
  finish
}

fail "unknown READ_STEP $step"
finish
