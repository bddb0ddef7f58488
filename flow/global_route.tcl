source [file join [file dirname [info script]] corners.tcl]

load_corners_stage cts
read_modes 1
set_wire_values
set_global_routing_layer_adjustment $routing_layers $congestion_adjustment

# ROUTE OPTIONS
# A clean route must end without overflow. With ROUTE_ALLOW_CONGESTION=1
# the router keeps its overflowed result, so the later stages can run on
# a layout that is known not to close.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
set route_options {}
if {$allow_congestion} {
  lappend route_options -allow_congestion
}
set congestion $results/reports/congestion.rpt

# The router's own overflow is the last figure of the Total line of its
# layer table. The congestion report's entry count is kept beside it.
proc route_with_overflow {} {
  global congestion route_options
  file delete $congestion
  tee -variable route_log [list global_route -congestion_report_file $congestion -verbose {*}$route_options]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "no overflow total in the router's layer table"
  }
  set entries 0
  if {[file exists $congestion]} {
    set entries [regexp -all -line {^violation type} [exec cat $congestion]]
  }
  return [list $overflow $entries]
}

# FIRST ROUTE
lassign [route_with_overflow] first_overflow first_entries
estimate_parasitics -global_routing
write_stage_report global_route_first

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# FINAL ROUTE
lassign [route_with_overflow] overflow entries
estimate_parasitics -global_routing
write_stage_report global_route

set sink [open $results/reports/global_route_summary.rpt a]
puts $sink "overflow $overflow (first route $first_overflow)"
puts $sink "congestion report entries $entries (first route $first_entries)"
puts $sink "allow_congestion $allow_congestion"
close $sink
puts "overflow $overflow, congestion report entries $entries"

save_stage global_route
if {$overflow > 0 && !$allow_congestion} {
  error "global routing left an overflow of $overflow, see $congestion"
}
