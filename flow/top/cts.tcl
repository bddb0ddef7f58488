source [file join [file dirname [info script]] setup.tcl]

load_stage_corners detail_place
read_constraints $::env(FLOW_SDC)
set_wire_values $tree_estimate_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc location_of {iterm} {
  global units
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Midway between the early and the late arrival of the rising clock at a pin.
proc pin_arrival {pin_name {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin_name:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# A partition's own tree delay from its clock pin, as its timing view at the corner states it: a
# table over the slew at the pin, given as {slews delays}.
proc view_insertion_table {master corner} {
  foreach lib [corner_libraries $corner] {
    if {![string match *$master* [file tail $lib]]} {
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    set start [string first "pin(\"$::partition_clock_pin\")" $text]
    set start [string first "max_clock_tree_path;" $text $start]
    if {$start < 0} {
      error "$lib states no tree delay at $::partition_clock_pin"
    }
    set group [string range $text $start [string first "\}" $text $start]]
    if {![regexp {cell_rise\((\w+)\)} $group -> template] || ![regexp {values\("([^"]*)"\)} $group -> delays]} {
      error "$lib: unreadable tree delay at $::partition_clock_pin"
    }
    if {$template eq "scalar"} {
      return [list {0} $delays]
    }
    if {![regexp {index_1\("([^"]*)"\)} $group -> slews]} {
      set at [string first "lu_table_template($template)" $text]
      if {$at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $at [string first "\}" $text $at]] -> slews]} {
        error "$lib has no index for $template"
      }
    }
    return [list [split $slews ,] [split $delays ,]]
  }
  error "no timing view of $master"
}

proc interpolate {table value} {
  lassign $table points results
  if {[llength $points] == 1 || $value <= [lindex $points 0]} {
    return [lindex $results 0]
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    set high [lindex $points $index]
    if {$value <= $high || $index == [llength $points] - 1} {
      set low [lindex $points [expr {$index - 1}]]
      set share [expr {double($value - $low) / ($high - $low)}]
      set first [lindex $results [expr {$index - 1}]]
      return [expr {$first + $share * ([lindex $results $index] - $first)}]
    }
  }
}

# The slew of the rising clock at a pin, from the timer's path to it.
proc pin_slew {pin_name corner} {
  with_output_to_variable text {report_checks -unconstrained -scenes $corner -rise_to [get_pins $pin_name] \
    -fields slew -digits 3 -format full}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)} $line -> slew pin] && $pin eq $pin_name} {
      return $slew
    }
  }
  error "no slew at $pin_name:\n$text"
}

# PARTITION CLOCK PINS
# The tree builder would balance the partitions' pins with the top's registers and ignore the
# partitions' own trees, so the pins leave the clock while the register tree is built and are fed
# from a branch of their own.
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $partition_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no $partition_clock_pin on a net"
  }
  lappend partitions [$inst getName]
  set clock_net [$iterm getNet]
  $iterm disconnect
}
if {[llength $partitions] == 0} {
  error "no partitions on the clock"
}
set clock_port [$block findBTerm clk]
if {[$clock_port getNet] ne $clock_net} {
  error "the partitions' clock is not the net of port clk"
}

# ROOTS
# The port feeds two buffers: one heads the register tree, the other the partitions' branch. Delay
# added in front of either moves all of its sinks together.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set root_y [expr {[$pin_box yMax] / double($units) + 1.0}]
set register_root [insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clock_registers_root -net_name clock_registers]
set register_net [[[$block findInst [get_full_name $register_root]] findITerm Y] getNet]

set partition_pins {}
foreach name $partitions {
  [[$block findInst $name] findITerm $partition_clock_pin] connect $clock_net
  lappend partition_pins $name/$partition_clock_pin
}
set partition_root [insert_buffer -load_pins [get_pins $partition_pins] -buffer_cell $clock_root_buffer \
  -location [list $root_x $root_y] -buffer_name clock_partitions_root -net_name clock_partitions]
set partition_net [[[$block findInst [get_full_name $partition_root]] findITerm Y] getNet]

# TREES
clock_tree_synthesis -clk_nets [list [$register_net getName] [$partition_net getName] ring_clk] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -distance_between_buffers $clock_buffer_distance

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design

# PARTITION BRANCH
# A partition's registers see clk at its pin's arrival plus its own tree delay. That sum should meet
# the mean arrival at the top's registers, so buffers go in front of whichever root is early, and then
# in front of a single partition's pin where it alone is early.
set insertion {}
foreach corner $corner_names {
  foreach name $partitions {
    dict set insertion $corner $name [view_insertion_table [[[$block findInst $name] getMaster] getName] $corner]
  }
}

proc insertion_delay {name corner} {
  global insertion partition_clock_pin
  return [interpolate [dict get $insertion $corner $name] [pin_slew $name/$partition_clock_pin $corner]]
}

proc partition_offsets {{corner slow}} {
  global partitions partition_clock_pin insertion
  set registers [mean_clock_arrival clk $corner]
  set offsets {}
  foreach name $partitions {
    set arrival [pin_arrival $name/$partition_clock_pin $corner]
    dict set offsets $name [expr {$arrival + [insertion_delay $name $corner] - $registers}]
  }
  return $offsets
}

proc add_delay {load_pin location} {
  global clock_delay_buffer
  set buffer [insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $clock_delay_buffer -location $location \
    -buffer_name clock_delay -net_name clock_delay]
  estimate_parasitics -placement
  return [get_full_name $buffer]
}

# A buffer in front of one pin is a coarse step, so it stays only where it brings the partition closer.
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set root_location [list $root_x $root_y]
for {set round 0} {$round < $partition_clock_rounds} {incr round} {
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 [partition_offsets]] 1]
  puts [format "partition branch round %d: latest partition %.1f ps from the registers" $round $latest]
  if {$latest < -$partition_clock_tolerance} {
    add_delay [get_full_name $partition_root]/A $root_location
  } elseif {$latest > $partition_clock_tolerance} {
    add_delay [get_full_name $register_root]/A $root_location
  } else {
    break
  }
}
set settled {}
for {set round 0} {$round < $partition_clock_rounds} {incr round} {
  set early {}
  dict for {name offset} [partition_offsets] {
    if {$offset < -$partition_clock_tolerance && $name ni $settled} {
      lappend early $name $offset
    }
  }
  if {[llength $early] == 0} {
    break
  }
  lassign [lsort -real -stride 2 -index 1 $early] name before
  set pin [[$block findInst $name] findITerm $partition_clock_pin]
  set buffer [add_delay $name/$partition_clock_pin [location_of $pin]]
  set after [dict get [partition_offsets] $name]
  puts [format "partition branch: %s from %.1f to %.1f ps" $name $before $after]
  if {abs($after) >= abs($before)} {
    remove_delay $buffer
    lappend settled $name
  }
}

# TIMING REPAIR
repair_timing -setup -skip_pin_swap
hold_repair

# Scan shift keeps its own hold checks through the scan inputs, which func mode holds off.
set ::SIGNOFF_MODE shift
read_constraints $::env(FLOW_SDC)
hold_repair

set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)

# Hold repair may slow a port path that also has little setup slack, so setup gets a last pass.
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report [open $results/reports/cts.rpt w]
foreach clock {clk ring_clk} {
  foreach corner $corner_names {
    set arrivals [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %-4s registers %5d  latency min %6.1f mean %6.1f max %6.1f  spread %5.1f ps" \
      $clock $corner [llength $arrivals] $low [mean_clock_arrival $clock $corner] $high [expr {$high - $low}]]
  }
}
set misplaced {}
foreach corner $corner_names {
  set offsets [partition_offsets $corner]
  foreach name $partitions {
    set offset [dict get $offsets $name]
    puts $report [format "%-10s %-4s pin %6.1f  own tree %6.1f  offset from the top's registers %6.1f ps" $name $corner \
      [pin_arrival $name/$partition_clock_pin $corner] [insertion_delay $name $corner] $offset]
    if {$corner eq "slow" && abs($offset) > 2 * $partition_clock_tolerance} {
      lappend misplaced $name
    }
  }
}
foreach line [slack_lines func] {
  puts $report $line
}
set ::SIGNOFF_MODE shift
read_constraints $::env(FLOW_SDC)
foreach line [slack_lines shift] {
  puts $report $line
}
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)
puts $report [cell_counts]
close $report
puts [exec cat $results/reports/cts.rpt]
report_clock_skew -setup
report_design_area

save_stage cts
if {[llength $misplaced] > 0} {
  error "the registers of $misplaced see clk over [expr {2 * $partition_clock_tolerance}] ps away from the top's"
}
