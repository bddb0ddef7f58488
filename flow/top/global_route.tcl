source [file join [file dirname [info script]] setup.tcl]

load_stage_corners cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values

# ROUTES
# Signals take M2 to M7, which leaves only M6 and M7 over the partitions. M8 and M9 carry power alone.
set congestion $results/reports/congestion.rpt
file delete $congestion
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $congestion -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set first_lines [slack_lines func]

# REPAIR
global_route -start_incremental
# The extracted wires of sign-off run slower than these estimates on the long merge and partition nets,
# so slew and load are repaired with a margin.
# scan_en and test_mode are freed from case analysis for this repair, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 20
read_constraints $::env(FLOW_SDC)
repair_timing -setup -skip_pin_swap
hold_repair

set ::SIGNOFF_MODE shift
read_constraints $::env(FLOW_SDC)
hold_repair
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)

# Hold repair may slow a port path that also has little setup slack, so setup gets a last pass.
repair_timing -setup -skip_pin_swap

# Those repairs leave some new wires unbuffered: one branch of scan_en to the top's gate copies, a
# 146 um wire along the south strip, came out at 332 ps of slew against the 320 ps limit, since the
# strip's wires route lower than the estimate takes them. Slew and load get a last pass with a wider
# margin. A limit of 100 um on unbuffered wire instead strung weak buffers along a descriptor input
# that crosses the die and missed setup by 9 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 20
read_constraints $::env(FLOW_SDC)

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# The incremental update routes the repaired nets around the others and can leave overflow that a
# full route clears.
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing

# REPORT
# The congestion report lists each gcell edge that is left over capacity.
set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^violation type} [exec cat $congestion]]
}
set report [open $results/reports/global_route.rpt w]
puts $report "overflowed gcell edges $overflow"
puts $report [cell_counts]
foreach line $first_lines {
  puts $report "before repair $line"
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
close $report
puts [exec cat $results/reports/global_route.rpt]
report_design_area

write_guides $results/global_route.guide
save_stage global_route
# Overflow is counted against the tracks left after the adjustments. Up to route_overflow_limit
# edges go on to detailed routing, which must then end without a marker. A first pass
# (ROUTE_ALLOW_CONGESTION=1) goes on with any overflow so that every open item is found.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
if {$overflow > $route_overflow_limit && !$allow_congestion} {
  error "global routing left $overflow gcell edges over capacity, over the limit of $route_overflow_limit, see $congestion"
}
