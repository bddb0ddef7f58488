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

# GATE PLACEMENT
# Placement leaves a gate beside the logic of its enable, and the descriptor gates of lanes 2 and 3
# stood in the west column, up to 350 um from their flops, whose branches then came 97 and 233 ps
# late. Moved to the centre of their flops, they still came 95 and 111 ps late, because those flops
# follow the descriptors from the west column to the lanes' pins over 170 by 290 um. So a gate's
# flops are split by a grid of gate_clone_span um, and each square of the grid gets a copy of the
# gate, with the same enable and test enable, at the centre of its flops.
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set squares [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location_of $iterm] x y
      dict lappend squares [expr {int($x / $gate_clone_span)}],[expr {int($y / $gate_clone_span)}] [list $iterm $x $y]
    }
  }
  if {[dict size $squares] == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {square members} $squares {list $square [llength $members]}]]] 0]
  dict for {square members} $squares {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set gate $inst
    if {$square ne $largest} {
      incr gate_copies
      set gate [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$gate_copies]
      foreach pin {ENA SE CLK} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clock_gated_copy_$gate_copies]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation [expr {round($sum_x / [llength $members] * $units)}] \
      [expr {round($sum_y / [llength $members] * $units)}]
    $gate setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement
puts "clock gates at their flops, with $gate_copies copies"

# CLOCK GATES
# The builder leaves the branches behind gates unbalanced when it is given its nets, so the gates
# on clk hang on a third root, and delay in front of either root or of one gate balances them
# against the free registers. Every gated net gets a tree of its own.
set gate_pins {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  if {[[$inst findITerm CLK] getNet] eq $register_net} {
    lappend gate_pins [$inst getName]/CLK
  }
}
set tree_nets [list [$register_net getName] [$partition_net getName] ring_clk]
if {[llength $gate_pins] > 0} {
  set gate_root [insert_buffer -load_pins [get_pins $gate_pins] -buffer_cell $clock_root_buffer \
    -location [list $root_x $root_y] -buffer_name clock_gates_root -net_name clock_gates]
  set gate_root_inst [$block findInst [get_full_name $gate_root]]
  [$gate_root_inst findITerm A] disconnect
  [$gate_root_inst findITerm A] connect $clock_net
  lappend tree_nets [[[$gate_root_inst findITerm Y] getNet] getName]
}
puts "clock gates: [llength $gated_nets], [llength $gate_pins] of them on clk"


# TREES
clock_tree_synthesis -clk_nets [concat $tree_nets $gated_nets] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -distance_between_buffers $clock_buffer_distance -sink_clustering_size $clock_sink_cluster_size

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

# GATED BRANCHES
# Mean arrival of each gate's registers, and of the free ones, against the mean of all registers.
proc group_offsets {clock corner} {
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  set mean [::clock_arrival::mean $pins]
  set sums [dict create]
  dict for {pin latency} $pins {
    set group [clock_group $pin]
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + $latency}]
  }
  set offsets {}
  dict for {group sum} $sums {
    dict set offsets $group [expr {$sum / [dict get $counts $group] - $mean}]
  }
  return $offsets
}

# Mean arrival of the gated registers less that of the free ones.
proc gated_gap {clock corner} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $corner] {
    set kind [expr {[clock_group $pin] eq "free" ? "free" : "gated"}]
    dict set sums $kind [expr {[dict get $sums $kind] + $latency}]
    dict incr counts $kind
  }
  if {[dict get $counts free] == 0 || [dict get $counts gated] == 0} {
    return 0.0
  }
  return [expr {[dict get $sums gated] / [dict get $counts gated] - [dict get $sums free] / [dict get $counts free]}]
}

# Delay goes in front of the root that is early, then in front of each gate that is still early
# on its own. A gate's buffer stays only where it brings that gate closer.
proc balance_gated_branches {clock register_root gate_root location} {
  global partition_clock_rounds gate_clock_tolerance block
  for {set round 0} {$round < $partition_clock_rounds} {incr round} {
    set gap [gated_gap $clock slow]
    puts [format "%s gate branch round %d: gated registers %.1f ps after the free ones" $clock $round $gap]
    if {$gap > $gate_clock_tolerance} {
      add_delay [get_full_name $register_root]/A $location
    } elseif {$gap < -$gate_clock_tolerance} {
      add_delay [get_full_name $gate_root]/A $location
    } else {
      break
    }
  }
  set settled {}
  for {set round 0} {$round < 8} {incr round} {
    set before [group_offsets $clock slow]
    set added {}
    dict for {group offset} $before {
      if {$group ne "free" && $offset < -$gate_clock_tolerance && $group ni $settled} {
        set pin [[$block findInst $group] findITerm CLK]
        dict set added $group [add_delay $group/CLK [location_of $pin]]
      }
    }
    if {[dict size $added] == 0} {
      break
    }
    set after [group_offsets $clock slow]
    dict for {group buffer} $added {
      puts [format "%s gate branch: %s from %.1f to %.1f ps" $clock $group [dict get $before $group] [dict get $after $group]]
      if {abs([dict get $after $group]) >= abs([dict get $before $group])} {
        remove_delay $buffer
        lappend settled $group
      }
    }
  }
}

if {[llength $gate_pins] > 0} {
  balance_gated_branches clk $register_root $gate_root $root_location
}

# LATE OUTPUT REGISTERS
# The packet bus's output registers take one delay buffer in front of each of their leaves. Sign-off
# credits an output's hold with the tree that its launch shares with the reference register, but the
# chip's capture register shares only the clock pin, and the flat check, whose reference register
# stands in a lane, gives no credit. Without it the stage 3 outputs met hold by 2 ps less than 0 there.
# The delay gives them about 9 ps at FF, and the hop from stage 2 has far more than that to spare.
set late_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match $late_output_registers [$inst getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      error "output register [$inst getName] has no clock driver"
    }
    dict set late_leaves [[$leaf getInst] getName] 1
  }
}
if {[dict size $late_leaves] == 0} {
  error "no output registers match $late_output_registers"
}
foreach leaf [dict keys $late_leaves] {
  add_delay $leaf/A [location_of [[$block findInst $leaf] findITerm A]]
}
puts "late output registers: [dict size $late_leaves] leaves behind a delay buffer"

# RING GATES
# The ring stops' gates hang on the ring clock's tree like its registers, so the registers behind a
# gate come the gate's delay and its own branch later: 45 to 95 ps after the free ring registers at
# the slow corner. A separate root for the gates, balanced by delay in front of the free registers'
# root, cost 91 ps of ring insertion delay and the common path between free and gated registers, whose
# paths then took hold cells. So each gate keeps the shared tree and is joined to a higher buffer of
# it instead, the one whose arrival lies about the gate's lateness earlier than the gate's own pin.
proc clock_arrival_at {pin_name clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin_name:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc raise_ring_gates {} {
  global block gate_clock_tolerance
  set offsets [group_offsets ring_clk slow]
  dict for {group offset} $offsets {
    if {$group eq "free" || $offset <= $gate_clock_tolerance} {
      continue
    }
    set gate [$block findInst $group]
    set clock_pin [$gate findITerm CLK]
    set own [clock_arrival_at $group/CLK ring_clk slow]
    # the buffers above the gate, from its leaf up to the root
    set net [$clock_pin getNet]
    set best ""
    set best_miss $offset
    for {set level 0} {$level < 32} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      set upper [$input getNet]
      set earlier [expr {$own - [clock_arrival_at [$inst getName]/A ring_clk slow]}]
      set miss [expr {abs($offset - $earlier)}]
      if {$miss < $best_miss} {
        set best $upper
        set best_miss $miss
      }
      set net $upper
    }
    if {$best eq ""} {
      continue
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    # a tree buffer that drove the gate alone goes
    while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $driver
      set old $next
    }
    estimate_parasitics -placement
    set after [dict get [group_offsets ring_clk slow] $group]
    puts [format "ring gate %s: %.1f ps late, joined to %s, now %.1f ps" $group $offset [$best getName] $after]
  }
}
raise_ring_gates

for {set round 0} {$round < $partition_clock_rounds} {incr round} {
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 [partition_offsets]] 1]
  puts [format "partition branch round %d: latest partition %.1f ps from the registers" $round $latest]
  if {$latest < -$partition_clock_tolerance} {
    add_delay [get_full_name $partition_root]/A $root_location
  } elseif {$latest > $partition_clock_tolerance} {
    add_delay [get_full_name $register_root]/A $root_location
    if {[llength $gate_pins] > 0} {
      add_delay [get_full_name $gate_root]/A $root_location
    }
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

# SCAN ORDER
# With the tree in place, each of the top's chains is ordered by clock arrival (see scan_order.tcl),
# at the fast corner, where hold binds, and the new hops get their slew and load repair.
source [file join [file dirname [info script]] scan_order.tcl]
set top_chains {}
dict for {number clock} $scan_chain_clocks {
  lappend top_chains $number $clock
}
::scan_order::reorder $top_chains fast $results/reports/scan_order.rpt
estimate_parasitics -placement
repair_design

# TIMED REGISTERS
set timed_report $results/reports/cts_timed_registers.rpt
set sink [open $timed_report w]
set untimed_modes {}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints $::env(FLOW_SDC)
  if {![report_untimed_registers $sink $mode]} {
    lappend untimed_modes $mode
  }
}
close $sink
puts [exec cat $timed_report]
if {[llength $untimed_modes] > 0} {
  error "registers without a clock in mode $untimed_modes, see $timed_report"
}
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)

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
foreach clock {clk ring_clk} {
  foreach corner $corner_names {
    dict for {group offset} [group_offsets $clock $corner] {
      puts $report [format "%-8s %-4s group %s offset %.1f ps" $clock $corner $group $offset]
    }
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
