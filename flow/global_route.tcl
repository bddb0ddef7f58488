source [file join [file dirname [info script]] corners.tcl]

load_corners_stage cts
read_modes 1
set_wire_values
foreach {layer share} $congestion_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# ROUTE OPTIONS
# Overflow is global routing's estimate against the tracks left after the
# adjustments, which hold back up to 30% of each layer for the detailed
# router. A route with at most route_overflow_limit overflowed gcell
# edges goes on to detailed routing, which must then end without a
# marker. With ROUTE_ALLOW_CONGESTION=1 any overflow goes on, so the
# later stages can run on a layout that is known not to close.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
set route_options {-allow_congestion}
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
if {$first_overflow > $route_overflow_limit && !$allow_congestion} {
  error "the first global route left an overflow of $first_overflow, over the limit of $route_overflow_limit, see $congestion"
}
estimate_parasitics -global_routing
write_stage_report global_route_first

# REPAIR
require_timed_registers $results/reports/global_route_timed_registers.rpt

# The extracted wires of sign-off run slower than these estimates, so slew
# and load are repaired with a margin.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Setup repair rebuilds gates whose new wires it leaves unbuffered, and
# hold buffers slow paths that share them, so slew and setup get a last
# pass.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup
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
if {$overflow > $route_overflow_limit && !$allow_congestion} {
  error "global routing left an overflow of $overflow, over the limit of $route_overflow_limit, see $congestion"
}
