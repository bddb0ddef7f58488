source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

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

proc set_wire_values {} {
  global routing_layers estimate_layers
  set_layer_values
  set_wire_rc -signal -layers $estimate_layers
  set_routing_layers -signal $routing_layers -clock $routing_layers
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
