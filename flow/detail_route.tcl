source [file join [file dirname [info script]] corners.tcl]

load_corners_stage global_route
read_modes 1
set_wire_values

# ROUTE
# The partition keeps M6 and up for the top, so the router stays on M2 to M5.
# On a route that was let through with overflow the markers cannot all be
# cleared, so the router gets a fixed number of iterations and a shorter
# time limit, and the markers are counted rather than refused.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
set time_limit $route_time_limit
set route_options {}
if {$allow_congestion} {
  set time_limit $congested_route_time_limit
  lappend route_options -droute_end_iter $congested_route_iterations
}
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt -droute_time_limit $time_limit -verbose 1 {*}$route_options

# CHECKS
set antenna_count [check_antennas -report_file $results/reports/antenna.rpt]
set check_report $results/reports/route_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} {
  error "the router wrote no marker report"
}
set source [open $check_report]
set marker_count [regexp -all -line {^violation type:} [read $source]]
close $source
set sink [open $results/reports/route_counts.rpt w]
puts $sink "router_markers $marker_count"
puts $sink "antenna_violations $antenna_count"
puts $sink "allow_congestion $allow_congestion"
close $sink
puts "router markers $marker_count, antenna violations $antenna_count"

save_stage detail_route
if {$marker_count != 0 && !$allow_congestion} {
  error "$marker_count router markers left, see $check_report"
}
if {$antenna_count != 0 && !$allow_congestion} {
  error "$antenna_count antenna violations, see $results/reports/antenna.rpt"
}
