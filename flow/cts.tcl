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
write_stage_report cts_tree

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_report cts

save_stage cts
