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
proc route_markers {check_report} {
  file delete $check_report
  detailed_route -check_only -output_drc $check_report
  if {![file exists $check_report]} {
    error "the router wrote no marker report"
  }
  set source [open $check_report]
  set text [read $source]
  close $source
  return $text
}
set check_report $results/reports/route_check.rpt
set markers [route_markers $check_report]

# MARKER REPAIR
# A few markers can stay where the router's last passes found no room. The
# signal nets named in them lose their wires and are routed again on the
# same guides, with the rest of the routing in place, up to twice.
set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [regexp -line {^violation type:} $markers] && !$allow_congestion} {incr round} {
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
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
    -output_drc $results/reports/route_drc_repair$round.rpt -droute_time_limit $time_limit -verbose 1
  set markers [route_markers $check_report]
}

# WIRING REPAIR
# The router can close a ring in a net's own metal (seen once on a clock
# leaf net), which the final wiring check refuses. Such a net loses its
# wires and is routed again, up to twice.
for {set round 1} {$round <= 2 && !$allow_congestion} {incr round} {
  tee -variable wiring_log {check_wiring -verbose}
  set nets {}
  foreach line [split $wiring_log "\n"] {
    if {[string match {\[*} $line]} {
      continue
    }
    foreach word [split $line] {
      set net [$block findNet [string map {\\ {}} $word]]
      if {$word ne "" && $net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        break
      }
    }
  }
  if {[llength $nets] == 0} {
    break
  }
  puts "wiring repair round $round: routing again [join $nets { }]"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/route_drc_wiring$round.rpt -droute_time_limit $time_limit -verbose 1
  set markers [route_markers $check_report]
}

set marker_count [regexp -all -line {^violation type:} $markers]
set antenna_count [check_antennas -report_file $results/reports/antenna.rpt]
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
