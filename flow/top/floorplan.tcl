source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design rrp_top
read_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# COLUMNS
set partition_y [snap_up $south_strip_height $partition_grid]
set partition_height {}
set x 0.0
set partitions {}
set spans {}
foreach column $columns {
  lassign $column name value
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      error "column $name is not a partition"
    }
    set x [snap_up $x $partition_grid]
    if {[llength $spans] > 0} {
      lset spans end 2 $x
    }
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    if {$partition_height eq ""} {
      set partition_height $height
    } elseif {$height != $partition_height} {
      error "$name is $height um tall, the others $partition_height um"
    }
    lappend partitions [list $name $x $value]
    lappend spans [list $name $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  } elseif {$name eq "east_column"} {
    lappend spans [list $name $x $die_width]
    set x $die_width
  } else {
    if {$name eq "channel" && $value > $max_channel_width} {
      error "a channel of $value um is wider than $max_channel_width um"
    }
    lappend spans [list $name $x [expr {$x + $value}]]
    set x [expr {$x + $value}]
  }
}
set east_width [expr {$die_width - [lindex $spans end 1]}]
if {$east_width < $min_east_width} {
  error "the east column is only $east_width um wide"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -index 0 $partitions [$inst getName]] < 0} {
    error "partition [$inst getName] has no column"
  }
}

# DIE, ROWS AND TRACKS
# The core ends on the first row edge above the partitions, and the die one margin above it. With
# the core's top row on the die edge, its rails and their vias stood half outside the die.
lassign $core_margin margin_x margin_y
set row_height [expr {double([[$db findMaster $tap_master] getHeight]) / $units}]
set core_top [expr {[snap_up [expr {$partition_y + $partition_height - $margin_y}] $row_height] + $margin_y}]
set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
foreach entry $partitions {
  lassign $entry name x orient
  place_macro -macro_name $name -location [list $x $partition_y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $units) || [$box yMin] != round($partition_y * $units)} {
    error "$name landed at [$box xMin] [$box yMin], not at $x $partition_y"
  }
}

set report [open $results/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, partitions from y = %.3f to %.3f" \
  $die_width $die_height $partition_y [expr {$partition_y + $partition_height}]]
foreach span $spans {
  lassign $span name x0 x1
  set orient ""
  set entry [lsearch -index 0 -inline $partitions $name]
  if {$entry ne ""} {
    set orient [lindex $entry 2]
  }
  puts $report [format "%-16s x %8.3f to %8.3f  width %7.3f  %s" $name $x0 $x1 [expr {$x1 - $x0}] $orient]
}
close $report
puts [exec cat $results/reports/floorplan.rpt]

# TAPS
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) [lindex $partition_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $partition_halo 1]
source $platform/openRoad/tapcell.tcl

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set upper_spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}]
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_spacing -pitch $upper_strap_pitch \
  -offset $m8_strap_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_spacing -pitch $upper_strap_pitch \
  -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $upper_cut_pitch

# The partitions' supply pins are their M5 straps, which the M8 straps reach through via stacks.
define_pdn_grid -name partitions -macro -cells {rrp_lane rrp_learner} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/floorplan_$net.rpt
}
require_supplies

proc supply_boxes {block net layer} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Every partition must have vias of both nets landing on its M5 straps.
foreach entry $partitions {
  set name [lindex $entry 0]
  set box [instance_box $block $name]
  foreach net {VDD VSS} {
    set landed 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5"} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr landed
        }
      }
    }
    if {$landed == 0} {
      error "$net does not reach the M5 straps of $name"
    }
    puts "partition $name $net: $landed vias on M5"
  }
}

# POWER FEED POINTS
# Each bump feeds the M9 straps of its rail along the length that its pad covers, so each strap under
# a pad gets feed points at the pad's edges and every 2 um between them. A single point at the
# bump's height drew the bump's whole current through one spot of the thin M9.
set sources [open $results/reports/power_sources.toml w]
set die [$block getDieArea]
foreach {net origin} $bump_origins {
  set straps [supply_boxes $block $net M9]
  set points {}
  lassign $origin bump_x bump_y
  for {set x $bump_x} {$x * $units < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $bump_y} {$y * $units < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      set pad_left [expr {round(($x - $bump_pad / 2) * $units)}]
      set pad_right [expr {round(($x + $bump_pad / 2) * $units)}]
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 > $pad_left && $x0 < $pad_right && $y0 <= $y * $units && $y1 >= $y * $units} {
          for {set step 0} {$step <= $bump_pad / $feed_step + 1e-9} {incr step} {
            set feed_y [expr {$y - $bump_pad / 2 + $step * $feed_step}]
            if {$feed_y * $units >= $y0 && $feed_y * $units <= $y1} {
              lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0 / $units}] $feed_y]
            }
          }
          incr fed
        }
      }
      if {$fed == 0} {
        error "the $net bump at $x $y crosses no M9 strap of its rail"
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $sources

# PINS
set hor_layer [dict get $pin_layers horizontal]
set ver_layer [dict get $pin_layers vertical]
foreach {patterns region} $pin_regions {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "pin region $region matches no port: $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region $region
}

# Bus pins take M6 tracks over the partitions outside the shadow of every M8 strap, spread evenly,
# bit 0 lowest. The same track serves the input pin on the west edge and the output on the east.
set bus_layer [[$db getTech] findLayer $bus_pin_layer]
set track_grid [$block findTrackGrid $bus_layer]
set shadows {}
set clearance [expr {round($bus_strap_clearance * $units)}]
foreach net {VDD VSS} {
  foreach strap [supply_boxes $block $net M8] {
    lappend shadows [list [expr {[lindex $strap 1] - $clearance}] [expr {[lindex $strap 3] + $clearance}]]
  }
}
set low [expr {round(($partition_y + $bus_pin_margin) * $units)}]
set high [expr {round(($die_height - $bus_pin_margin) * $units)}]
set free_tracks {}
foreach track [$track_grid getGridY] {
  if {$track < $low || $track > $high} {
    continue
  }
  set covered 0
  foreach shadow $shadows {
    if {$track >= [lindex $shadow 0] && $track <= [lindex $shadow 1]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend free_tracks $track
  }
}

set bus_width [llength [get_ports $bus_in_port*]]
if {[llength [get_ports $bus_out_port*]] != $bus_width} {
  error "$bus_in_port and $bus_out_port differ in width"
}
if {[llength $free_tracks] < $bus_width} {
  error "only [llength $free_tracks] free $bus_pin_layer tracks for $bus_width bus bits"
}
set die_right [expr {double([$die xMax]) / $units}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set index [expr {$bus_width == 1 ? 0 : round($bit * ([llength $free_tracks] - 1.0) / ($bus_width - 1))}]
  set y [expr {double([lindex $free_tracks $index]) / $units}]
  place_pin -pin_name "$bus_in_port\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "$bus_out_port\[$bit\]" -layer $bus_pin_layer -location [list $die_right $y] -force_to_die_boundary
}
puts "bus pins on [llength $free_tracks] free $bus_pin_layer tracks, every [format %.1f [expr {([llength $free_tracks] - 1.0) / ($bus_width - 1)}]] taken"

place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set in_box [[lindex [[$block findBTerm "$bus_in_port\[$bit\]"] getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm "$bus_out_port\[$bit\]"] getBPins] 0] getBBox]
  if {[$in_box yMin] != [$out_box yMin] || [$in_box xMin] != 0 || [$out_box xMax] != [$die xMax]} {
    error "bus bit $bit pins are not facing each other on the die edges"
  }
}

report_design_area
save_stage floorplan
