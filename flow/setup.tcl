set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
file mkdir $results/reports
set_thread_count $threads

source $flow_dir/$level/settings.tcl

# LIBRARIES
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}

proc read_libraries {} {
  global platform cell_lefs macro_masters slow_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  set_dont_use $::dont_use
}

proc load_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CONSTRAINTS
# A query that finds nothing is only a warning in the timer, so the
# queries are wrapped while the constraints are read, and every pattern
# that matches no object stops the flow.
proc checked_query {query args} {
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $flags && "-of_objects" ni $flags} {
    foreach pattern $patterns {
      if {[llength [flow_$query {*}$flags -quiet $pattern]] == 0} {
        error "constraint matches nothing: $query $pattern"
      }
    }
  }
  return [flow_$query {*}$args]
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    interp alias {} ::$query {} checked_query $query
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::flow_$query ::$query
  }
  if {$status} {
    error "reading $sdc failed: $message"
  }
}

proc require_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set findings [string trim [exec cat $report]]
  if {$findings ne ""} {
    puts $findings
    error "unconstrained or unclocked endpoints, see $report"
  }
}

# A register whose clock pin sees no clock in the mode in force gets no
# repair, as behind a gate that case analysis holds shut. Returns 0 when a
# register has none. The registers are found by their clock pins, which
# counts the macros too.
proc report_untimed_registers {sink mode} {
  set pins [all_registers -edge_triggered -clock_pins]
  set untimed {}
  foreach pin $pins {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend untimed [get_full_name $pin]
    }
  }
  set untimed [lsort $untimed]
  puts $sink [format "%s registers %d clocked %d untimed %d" $mode [llength $pins] \
    [expr {[llength $pins] - [llength $untimed]}] [llength $untimed]]
  foreach name [lrange $untimed 0 19] {
    puts $sink "  untimed $name"
  }
  return [expr {[llength $pins] > 0 && [llength $untimed] == 0}]
}

# The clock gate above a register's clock pin, through the tree's buffers,
# or free for a register on the ungated tree.
proc clock_group {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "clock pin [get_full_name $pin] is driven through $master"
    }
    set iterm [$inst findITerm A]
  }
  error "clock pin [get_full_name $pin] lies over 64 cells deep"
}

proc require_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl
}
