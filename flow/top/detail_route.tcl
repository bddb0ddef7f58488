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

# MARKER REPAIR
# A few markers can stay where the router's last passes found no room, as beside the via stacks at
# the partitions' south edges. The signal nets named in them lose their wires and are routed again
# on the same guides, with the rest of the routing in place, up to twice.
proc marker_text {file} {
  if {![file exists $file]} {
    return ""
  }
  return [exec cat $file]
}
set block [ord::get_db_block]
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
for {set round 1} {$round <= 2 && !$allow_congestion && [regexp -line {^violation type} [marker_text $markers_file]]} {incr round} {
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [marker_text $markers_file]] {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $name] < 0} {
      lappend nets $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  if {[llength $nets] == 0} {
    break
  }
  puts "marker repair round $round: routing again [join $nets { }]"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $markers_file -droute_time_limit $route_time_limit -verbose 1
}

# CHECKS
set markers [regexp -all -line {^violation type} [marker_text $markers_file]]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set report [open $results/reports/detail_route.rpt w]
puts $report "router markers $markers"
puts $report "antenna violations $antennas"
close $report
puts [exec cat $results/reports/detail_route.rpt]

save_stage detail_route
if {$markers != 0 && !$allow_congestion} {
  error "$markers router markers left, see $markers_file"
}
