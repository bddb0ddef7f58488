source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/$level/eco.tcl

# START
# The signed-off routed database of the frozen design.
set results_start $::env(ECO_START)
set results_saved $results
set results $results_start
load_corners_stage final/final
set results $results_saved
read_modes 1
set_wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set frozen_insts [$block getInsts]
foreach inst $frozen_insts {
  set inst_by_name([string map {\\ {}} [$inst getName]]) $inst
  set frozen($inst) 1
}
set frozen_nets [$block getNets]
foreach net [$block getNets] {
  set net_by_name([string map {\\ {}} [$net getName]]) $net
}

# PATCH
# The patch file names frozen cells and nets as the netlist writes them,
# without escapes.
set eco_cells {}
set rewired_pins 0
array set touched {}

proc eco_new_net {name} {
  global block net_by_name
  if {[info exists net_by_name($name)]} {
    error "net $name exists already"
  }
  set net_by_name($name) [odb::dbNet_create $block $name]
}

proc eco_new_cell {name master} {
  global block db inst_by_name eco_cells is_new
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  set inst_by_name($name) $inst
  set is_new($inst) 1
  lappend eco_cells $inst
}

proc eco_connect {cell pin kind net} {
  global inst_by_name net_by_name
  if {![info exists net_by_name($net)]} {
    error "no $kind net $net for $cell/$pin"
  }
  set iterm [$inst_by_name($cell) findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $cell"
  }
  $iterm connect $net_by_name($net)
}

proc eco_rewire {cell pin net} {
  global inst_by_name net_by_name rewired_pins touched
  if {![info exists inst_by_name($cell)]} {
    error "no cell $cell"
  }
  set iterm [$inst_by_name($cell) findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $pin on $cell"
  }
  set touched([$iterm getNet]) 1
  $iterm disconnect
  $iterm connect $net_by_name($net)
  incr rewired_pins
}

# The router updates what the edits touch once the session ends.
global_route -start_incremental -allow_congestion
source $::env(ECO_PATCH)
global_connect
puts "eco: [llength $eco_cells] cells added, $rewired_pins pins rewired"

# FIRST PLACES
# Each new cell starts at the mean of the frozen pins on its nets, which is
# then held inside the ECO box. Cells that meet only new nets take the mean
# of their placed neighbours, over a few rounds.
lassign $eco_box box_x_low box_y_low box_x_high box_y_high
proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}
array set is_placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists is_new($other_inst)] && ![info exists is_placed($other_inst)]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set x [clamp [expr {$sum_x / $count}] [microns $box_x_low] [microns $box_x_high]]
      set y [clamp [expr {$sum_y / $count}] [microns $box_y_low] [microns $box_y_high]]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      set is_placed($inst) 1
    }
  }
}
if {[array size is_placed] != [llength $eco_cells]} {
  error "[expr {[llength $eco_cells] - [array size is_placed]}] new cells meet no placed pin"
}

# LEGALIZE
# Fill leaves no free site, so it goes and finish places it again. Every
# frozen cell is locked, so only new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_displacement

# REPAIR
# Only the new cells and nets may change: the frozen ones are held by
# dont_touch, so repair can buffer and size the patch alone.
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net $frozen_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
report_checks -path_delay max -scenes func_slow -group_path_count 2 -fields {slew cap fanout} -digits 1
repair_timing -setup
report_checks -path_delay max -scenes func_slow -group_path_count 2 -fields {slew cap fanout} -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $eco_displacement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES
# Nets whose pins changed lose their wires, and the router routes them
# again from new guides. The others keep their wires.
foreach inst [$block getInsts] {
  if {[info exists frozen($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set touched($net) 1
    }
  }
}
set touched_nets [array names touched]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $touched_nets] nets to route again"

estimate_parasitics -global_routing
write_stage_report eco_place
save_stage global_route
