source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/backend.tcl

# LIBRARIES
# Both corners in one session, as scenes of each mode. The SRAM views are
# typical only and serve both corners.
set fast_libs [string map {_SS_ _FF_} $slow_libs]

proc load_corners_stage {stage} {
  global platform cell_lefs macro_masters slow_libs fast_libs results
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
  set_dont_use $::dont_use
  read_db $results/$stage.odb
}

# MODES
# The constraints pick their mode from SIGNOFF_MODE. Shift mode holds
# test_mode at 1 and leaves scan_en free, so that the chains and the
# flops behind clock gates get hold repair there.
set ::flow_scan_enable_free 1
set scenes_defined 0

proc read_modes {tree_built} {
  global slow_libs fast_libs scenes_defined
  set ::clock_tree_built $tree_built
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    set_mode $mode
    read_constraints $::env(FLOW_SDC)
    if {!$scenes_defined} {
      define_scene ${mode}_slow -mode $mode -liberty $slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
  }
  set scenes_defined 1
  set ::SIGNOFF_MODE func
  set_mode func
}

# Each mode must clock every register (untimed_registers).
proc require_timed_registers {report} {
  set sink [open $report w]
  set failed {}
  foreach mode {func shift} {
    set_mode $mode
    if {![report_untimed_registers $sink $mode]} {
      lappend failed $mode
    }
  }
  set_mode func
  close $sink
  puts [exec cat $report]
  if {[llength $failed] > 0} {
    error "registers without a clock in mode $failed, see $report"
  }
}

# WIRES
# Clock wires are estimated on M5, where the tree's trunks run.
proc set_wire_values {} {
  global routing_layers
  set_layer_values
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $routing_layers -clock $routing_layers
}

# REPORTS
proc scene_slacks {} {
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set handle [sta::find_scene $scene]
    set line [format "%-11s" $scene]
    foreach side {max min} {
      set worst [sta::worst_slack_scene $handle $side]
      set total [sta::total_negative_slack_scene_cmd $handle $side]
      append line [format "  %s wns %8.1f tns %9.1f" [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

proc cell_counts {} {
  set total 0
  set buffers 0
  set inverters 0
  set hold 0
  set clock 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr physical
      continue
    }
    incr total
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
    if {[regexp {^INV} $master]} {
      incr inverters
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    incr clock $clock_net
  }
  return "cells $total buffers $buffers inverters $inverters hold_buffers $hold clock_cells $clock physical $physical"
}

proc write_stage_report {stage} {
  global results
  set report $results/reports/${stage}_summary.rpt
  set sink [open $report w]
  puts $sink "$stage"
  puts $sink [scene_slacks]
  puts $sink [cell_counts]
  close $sink
  report_clock_latency -scenes func_slow >> $report
  report_clock_latency -scenes func_fast >> $report
  report_clock_skew -scenes func_slow >> $report
  report_clock_skew -hold -scenes func_fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts [exec cat $report]

  set paths $results/reports/${stage}_paths.rpt
  report_checks -path_delay max -scenes func_slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
  foreach scene {func_fast func_slow shift_fast shift_slow} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
  }
}
