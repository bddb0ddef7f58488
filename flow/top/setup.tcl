source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

# The flow leaves scan_en free in shift mode, so that the flops behind clock gates are timed there.
set ::flow_scan_enable_free 1

# PARTITION VIEWS
# The partitions enter as abstracts, one LEF and one timing view each, which the kit's libraries
# are read ahead of.
set block_lefs $::env(FLOW_BLOCK_LEFS)
set block_libs $::env(FLOW_BLOCK_LIBS)

rename read_libraries read_kit_libraries
proc read_libraries {} {
  global block_lefs block_libs
  read_kit_libraries
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}

proc instance_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst getBBox]
}

proc set_wire_values {{layers ""}} {
  global routing_layers clock_routing_layers estimate_layers
  if {$layers eq ""} {
    set layers $estimate_layers
  }
  set_layer_values
  if {$layers ne "average"} {
    set_wire_rc -signal -layers $layers
  }
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
}

# CORNERS
# From the clock tree on, stages time the slow and the fast corner in one session. The kit's fast
# views follow the slow ones by name, the SRAM views are typical only and serve both, and each
# partition brings a view a corner.
set corner_names {slow fast}

proc corner_libraries {corner} {
  global slow_libs block_libs
  set libs $slow_libs
  set blocks $block_libs
  if {$corner eq "fast"} {
    set libs [string map {_SS_ _FF_} $slow_libs]
    set blocks [string map {_slow.lib _fast.lib} $block_libs]
  }
  foreach lib [concat $libs $blocks] {
    if {![file exists $lib]} {
      error "no $corner view $lib"
    }
  }
  return [concat $libs $blocks]
}

proc load_stage_corners {stage} {
  global platform cell_lefs macro_masters block_lefs corner_names results
  define_corners {*}$corner_names
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach corner $corner_names {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
  read_db $results/$stage.odb
  if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
    source $::env(FLOW_TOOL_SETTINGS)
  }
}

# TIMING SUMMARY
# One line a check and corner, in ps, for the stage's report and the run table.
proc slack_lines {mode} {
  global corner_names
  set lines {}
  foreach corner $corner_names {
    foreach {check minmax} {setup max hold min} {
      if {$check eq "setup" && $corner eq "fast"} {
        continue
      }
      set wns [worst_slack -$minmax -corner $corner]
      set tns [total_negative_slack -$minmax -corner $corner]
      lappend lines [format "%-6s %-5s %-5s wns %9.2f tns %11.2f" $mode $corner $check $wns $tns]
    }
  }
  return $lines
}

# HOLD REPAIR
# Hold repair may also use the kit's delay cells, whose fractional sizes the general rule bars.
# One of them replaces about four small buffers on a scan hop.
#
# In shift mode a scan flop captures its scan input alone, and that mode's setup checks run at the
# shift period, so a hold buffer that shift mode put on any other end would be free to spend the
# functional setup slack. There only the scan inputs are repaired, as the specification's section
# Scan states; every other end (data inputs, output ports, partition pins, clock gate enables) gets
# its hold repair in func mode, against func setup, and its hold checks are the same in both modes.
# The exceptions live in the flow alone and are taken back after the repair.
#
# Options of the router's own repair command come from the tool settings (hold_repair_options).
set ::hold_repair_options {}

# The ends that shift-mode repair leaves alone: every register input but the scan inputs and
# clocks, the output ports, the partitions' input pins and the clock gates' enables.
proc shift_hold_exempt_ends {} {
  set ends [all_outputs]
  foreach register [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {SI CLK}} {
        lappend ends $pin
      }
    }
  }
  foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
    lappend ends [get_pins [get_full_name $inst]/ENA]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  return $ends
}

proc hold_repair {} {
  global hold_cells hold_margin
  set exempt {}
  if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"} {
    set exempt [shift_hold_exempt_ends]
    if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] == 0} {
      error "no scan flops found"
    }
    set_false_path -hold -to $exempt
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  set_dont_use $hold_cells
  if {[llength $exempt] > 0} {
    unset_path_exceptions -hold -to $exempt
  }
}

# CELL COUNTS
# Standard cells without taps and fill, with the buffers, the hold buffers and the clock tree's cells.
proc cell_counts {} {
  set cells 0
  set buffers 0
  set hold 0
  set clock 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    if {[regexp {^(clkbuf|clkload|clock_)} [$inst getName]]} {
      incr clock
    }
  }
  return "cells $cells buffers $buffers hold_buffers $hold clock_cells $clock"
}
