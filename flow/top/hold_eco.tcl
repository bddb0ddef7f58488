source [file join [file dirname [info script]] setup.tcl]

load_stage_corners detail_route
read_guides $results/global_route.guide
set ::clock_tree_built 1
set_wire_values
set block [ord::get_db_block]

# EXTRACTED TIMING
# Hold is judged in both modes on the routed wires, with the parasitics that the open layout tool
# extracted as sign-off does (flow/top/extract.tcl). Nets that the repair makes are estimated.
read_spef [file rootname $results/detail_route.odb].spef

# Each net's pins before the edits, so that only the nets that the repair changes lose their wires.
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# HOLD REPAIR
# Routing leaves a few hold misses of a picosecond or less, mostly where one scan flop's output meets
# the next one's scan input. Hold buffers go in with the other cells held where they stand.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set hold_margin $hold_eco_margin
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints $::env(FLOW_SDC)
  hold_repair
}
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)

# OUTPUT HOLD WITHOUT COMMON-PATH CREDIT
# The port budgets count from the register nearest the mean clock arrival. Here that is one of the
# top's registers, whose clock path shares the register tree's upper levels with the registers that
# drive the outputs, so an output's hold check gets credit for that shared path (reconvergence
# pessimism removal). In flat timing it is a partition's register, whose branch leaves the top's
# tree at the clk port, and the outputs get no such credit. The outputs are therefore repaired once
# more with the credit switched off, every other endpoint held out of the pass.
proc output_hold_pass {} {
  global hold_margin
  set held [all_registers -data_pins]
  foreach block [get_cells -quiet -filter "is_macro == true" *] {
    foreach pin [get_pins -quiet -of_objects $block -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend held $pin
      }
    }
  }
  set_false_path -hold -to $held
  set ::sta_crpr_enabled 0
  puts "output hold without common-path credit, before:"
  report_checks -path_delay min -group_path_count 5 -format end
  hold_repair
  puts "output hold without common-path credit, after:"
  report_checks -path_delay min -group_path_count 5 -format end
  set ::sta_crpr_enabled 1
  unset_path_exceptions -hold -to $held
}
set hold_margin $output_hold_margin
output_hold_pass
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# REROUTE
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "hold repair changed $changed nets"
global_route -end_incremental -allow_congestion
lassign [split $routing_layers -] bottom_layer top_layer
set markers_file $results/reports/hold_eco_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $markers_file -droute_time_limit $route_time_limit -verbose 1

set markers 0
if {[file exists $markers_file]} {
  set markers [regexp -all -line {^violation type} [exec cat $markers_file]]
}
set report [open $results/reports/hold_eco.rpt w]
puts $report "changed nets $changed"
puts $report "router markers $markers"
close $report

save_stage hold_eco
if {$markers != 0} {
  error "$markers router markers left after the hold repair, see $markers_file"
}
