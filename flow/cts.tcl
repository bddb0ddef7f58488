source [file join [file dirname [info script]] corners.tcl]

load_corners_stage detail_place
read_modes 0
set_wire_values
set block [ord::get_db_block]

# TREE
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers \
  -sink_clustering_size $sink_cluster_size -distance_between_buffers $buffer_distance
report_cts -out_file $results/reports/cts_tree.rpt

# INSERTION DELAY
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
estimate_parasitics -placement
read_modes 1
set clock_report $results/reports/cts_clock.rpt
set sink [open $clock_report w]
puts $sink [format "insertion_target_ps %s" $insertion_target]
foreach scene {func_slow func_fast} {
  dict set insertion $scene [mean_clock_arrival clk $scene]
  puts $sink [format "insertion_%s_ps %.1f" $scene [dict get $insertion $scene]]
}
puts [format "insertion delay at the slow corner: %.1f ps, target %s ps" [dict get $insertion func_slow] $insertion_target]

# GATED BRANCHES
# The builder balances the branches behind the gates against the rest of
# the tree, and each group's mean must land within gate_offset_limit of the
# partition's mean at both corners.
proc gate_offsets {sink} {
  set arrivals [::clock_arrival::sinks clk]
  set groups [dict create]
  dict for {pin latency} [dict get $arrivals func_slow] {
    dict lappend groups [clock_group $pin] $pin
  }
  set worst 0
  dict for {scene pins} $arrivals {
    set mean [::clock_arrival::mean $pins]
    dict for {group members} $groups {
      set sum 0.0
      foreach pin $members {
        set sum [expr {$sum + [dict get $pins $pin]}]
      }
      set offset [expr {$sum / [llength $members] - $mean}]
      puts $sink [format "group %s %s registers %d offset %.1f ps" $group $scene [llength $members] $offset]
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  puts $sink [format "gates %d worst group offset %.1f ps" [expr {[dict size $groups] - [dict exists $groups free]}] $worst]
  return $worst
}

set gate_worst [gate_offsets $sink]
puts [format "worst gated group offset: %.1f ps" $gate_worst]

# SRAM CLOCK PINS
# The builder takes the macros' clock pins as sinks of the register tree,
# each on a leaf buffer of its own because the pin loads as much as a full
# cluster of flops. Each must land near the registers' mean arrival.
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    continue
  }
  foreach scene {func_slow func_fast} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set offset [expr {($early + $late) / 2 - [dict get $insertion $scene]}]
    puts $sink [format "macro %s %s offset %.1f ps" [get_full_name $pin] $scene $offset]
    if {abs($offset) > $macro_offset_limit} {
      error [format "macro clock pin %s is %.1f ps off the registers' mean at %s" [get_full_name $pin] $offset $scene]
    }
  }
  incr macro_pins
}
if {$macro_pins == 0} {
  error "no macro clock pin on the tree"
}
close $sink
if {$gate_worst > $gate_offset_limit} {
  error [format "a gated group's mean lies %.1f ps off the partition's, see %s" $gate_worst $clock_report]
}
write_stage_report cts_tree

# REPAIR
require_timed_registers $results/reports/cts_timed_registers.rpt
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_report cts

save_stage cts
