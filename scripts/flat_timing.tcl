# SUMMARY
# Given the list of reports, a plain Tcl shell prints one line a check and fails on a missing or
# unreadable report or on any negative slack.
if {[info exists ::env(FLAT_SUMMARY)]} {
  set failed 0
  set passed 0
  foreach report $::env(FLAT_SUMMARY) {
    if {![file exists $report]} {
      puts "missing report $report"
      incr failed
      continue
    }
    set source [open $report]
    set text [read $source]
    close $source
    set found 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+(\S+)\s+(setup|hold)\s+wns\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)$} $line -> mode corner check wns tns]} {
        continue
      }
      incr found
      puts $line
      if {$wns < 0} {
        incr failed
      } else {
        incr passed
      }
    }
    if {$found != 2} {
      puts "$report holds $found of its 2 slack lines"
      incr failed
    }
    if {![regexp -line {^drivers without parasitics (\d+), with loads (\d+), partly without (\d+)$} $text line total loaded partial]} {
      puts "$report has no line on parasitic annotation"
      incr failed
    } elseif {$loaded > 0 || $partial > 0} {
      puts $line
      incr failed
    } else {
      puts $line
    }
  }
  puts "flat timing: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

proc require_file {path} {
  if {![file exists $path]} {
    error "missing input $path"
  }
  return $path
}

# LIBRARIES
# One corner a session. The fast views are named after the slow ones, as in the layout flow, and the
# SRAM views are typical only and serve both corners.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [require_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [require_file $platform/lef/$master.lef]
}
foreach vt {RVT LVT SLVT} {
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "no single slow $group $vt library"
    }
    lappend libs {*}$found
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  if {$corner eq "fast"} {
    set libs [string map {_SS_ _FF_} $libs]
  }
  foreach lib $libs {
    read_liberty [require_file $lib]
  }
}
foreach master $macro_masters {
  read_liberty [require_file $platform/lib/NLDM/$master.lib]
}

# NETLISTS AND PARASITICS
# Each partition netlist is read once however many copies the top holds, and each copy gets the
# partition's parasitics under its own instance.
read_verilog [require_file $::env(FLAT_TOP_NETLIST)]
set netlists {}
foreach entry $::env(FLAT_PARTITIONS) {
  lassign [split $entry :] instance master netlist spef
  if {$netlist ni $netlists} {
    read_verilog [require_file $netlist]
    lappend netlists $netlist
  }
}
link_design -hier rrp_top

read_spef [require_file $::env(FLAT_TOP_SPEF)]
foreach entry $::env(FLAT_PARTITIONS) {
  lassign [split $entry :] instance master netlist spef
  if {[get_cells -quiet $instance] eq ""} {
    error "the top has no instance $instance"
  }
  read_spef -path $instance [require_file $spef]
}

# CONSTRAINTS
# The top's constraints, with the tree built. The SRAM arcs take the 10% derate that the partitions'
# own constraints give them.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file $::env(FLAT_SDC)]
set memories [get_lib_cells -quiet [lmap master $macro_masters {string cat */ $master}]]
if {[llength $memories] > 0} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# REPORT
# A driver without parasitics is allowed only where its net has no load (an unused output of an
# adder cell, a port buffer or a register file), since only then are no delays estimated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unreadable parasitic annotation report:\n$annotation"
}
set listed 0
set loaded_drivers {}
set in_list 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $name]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    set in_list 0
    continue
  }
  if {!$in_list || $name eq ""} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded_drivers $name
  }
}
if {$listed != $unannotated} {
  error "the annotation report counts $unannotated unannotated drivers and lists $listed"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable parasitic annotation report:\n$annotation"
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set sink [open $report.new w]
puts $sink [format "%s %s setup wns %.2f tns %.2f" $mode $corner $setup_wns $setup_tns]
puts $sink [format "%s %s hold wns %.2f tns %.2f" $mode $corner $hold_wns $hold_tns]
puts $sink "drivers without parasitics $unannotated, with loads [llength $loaded_drivers], partly without $partial"
close $sink
report_checks -path_delay max -group_path_count 10 -format end >> $report.new
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 >> $report.new
report_checks -path_delay min -group_path_count 10 -format end >> $report.new
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1 >> $report.new
file rename -force $report.new $report
puts [exec head -n 3 $report]

if {$setup_wns < 0 || $hold_wns < 0} {
  error "flat timing misses in $mode at $corner, see $report"
}

# Timing that estimates the wires of loaded nets is not flat timing with extracted parasitics.
if {[llength $loaded_drivers] > 0 || $partial > 0} {
  error "[llength $loaded_drivers] loaded drivers and $partial partly annotated drivers lack parasitics:\
    [lrange $loaded_drivers 0 9]"
}
