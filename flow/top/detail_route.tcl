source [file join [file dirname [info script]] setup.tcl]

load_stage_corners global_route
read_guides $results/global_route.guide
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values

# ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
set markers_file $results/reports/route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $markers_file -drc_report_iter_step 4 -droute_time_limit $route_time_limit -verbose 1

# CHECKS
set markers 0
if {[file exists $markers_file]} {
  set markers [regexp -all -line {^violation type} [exec cat $markers_file]]
}
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set report [open $results/reports/detail_route.rpt w]
puts $report "router markers $markers"
puts $report "antenna violations $antennas"
close $report
puts [exec cat $results/reports/detail_route.rpt]

save_stage detail_route
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
if {$markers != 0 && !$allow_congestion} {
  error "$markers router markers left, see $markers_file"
}
