source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# Instances are found by master and name, then taken in the order of the
# index in their names, so row 3 of the table is the fourth match.
proc natural_key {name} {
  set key ""
  foreach part [regexp -all -inline -- {[0-9]+|[^0-9]+} $name] {
    if {[string is digit $part]} {
      append key [format %08d [scan $part %d]]
    } else {
      append key $part
    }
  }
  return $key
}

set placed_macros {}
dict for {column spec} $macro_columns {
  set x [dict get $spec x]
  set orient [dict get $spec orient]
  foreach entry [dict get $spec macros] {
    lassign $entry master pattern index y
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend matches [list [natural_key [$inst getName]] [$inst getName]]
      }
    }
    set names [lmap pair [lsort -index 0 $matches] {lindex $pair 1}]
    if {$index >= [llength $names]} {
      error "column $column: no instance $index of $master matching $pattern"
    }
    set name [lindex $names $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend placed_macros $name
    puts "macro $name ($master) at $x $y $orient in column $column"
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[lsearch -exact $placed_macros [$inst getName]] < 0} {
      error "macro [$inst getName] has no place in the floorplan"
    }
  }
}
if {$macro_count != [llength [lsort -unique $placed_macros]]} {
  error "a macro was placed twice"
}

# MACRO LEGALITY
lassign $macro_grid grid_x grid_y
set core [$block getCoreArea]
set macro_boxes {}
foreach name $placed_macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is [$inst getOrient], only R0 and MY keep its pins on M4 at a side"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % [microns $grid_x] != 0 || [$box yMin] % [microns $grid_y] != 0} {
    error "macro $name is off the $grid_x by $grid_y um grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name $box]
}

# TAPS
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) [lindex $macro_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $macro_halo 1]
source $platform/openRoad/tapcell.tcl

# CORRIDORS
# Where a corridor runs under a column or between two of its macros, it
# carries wires only. Cells are kept out so that M2 and M4 stay free for
# the traffic that crosses the column, and the taps that stood there are
# moved to the edges of each blockage.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set corridors {}
dict for {column spec} $macro_columns {
  set x_low [microns [dict get $spec x]]
  set x_high $x_low
  set spans {}
  foreach name $placed_macros {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] == $x_low} {
      lappend spans [list [$box yMin] [$box yMax]]
      set x_high [expr {max($x_high, [$box xMax])}]
    }
  }
  set edges [list [$core yMin]]
  foreach span [lsort -integer -index 0 $spans] {
    lappend edges {*}$span
  }
  lappend edges [$core yMax]
  foreach {gap_low gap_high} $edges {
    if {$gap_high > $gap_low && $gap_high - $gap_low <= [microns $corridor_height]} {
      lappend corridors [list $x_low $gap_low $x_high $gap_high]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach corridor $corridors {
  lassign $corridor x_low y_low x_high y_high
  create_blockage -region [lmap value $corridor {expr {double($value) / $dbu}}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $tap_master && [$box xMin] < $x_high && $x_low < [$box xMax] &&
        [$box yMin] < $y_high && $y_low < [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
foreach corridor $corridors {
  lassign $corridor x_low y_low x_high y_high
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$y < $y_low || [$row_box yMax] > $y_high} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set left [expr {$origin + (($x_low - $origin) / $site) * $site - $tap_width}]
    set right [expr {$origin + (($x_high - $origin + $site - 1) / $site) * $site}]
    foreach x [list $left $right] {
      if {$x < $origin || $x + $tap_width > [$row_box xMax]} {
        continue
      }
      set taken 0
      foreach other [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
        if {abs($other - $x) < $tap_width} {
          set taken 1
        }
      }
      if {$taken} {
        continue
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_corridor_[$row getName]_$x"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      dict lappend taps_by_row $y $x
    }
  }
}

# DIE EDGE ABOVE THE COLUMNS
# The die reaches 0.24 um above the core, over the top macros. Global
# routing took the few tracks there for wires that must cross a column
# through its opening, so they are closed to signal routing.
set die [$block getDieArea]
foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  if {[$box yMax] == [$core yMax] && [$core yMax] < [$die yMax]} {
    foreach layer {M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMax] [$box xMax] [$die yMax]
    }
  }
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 bars across their width, so the core
# straps that run over them take a via on every bar.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# PINS
set hor_layer [dict get $pin_layers horizontal]
set ver_layer [dict get $pin_layers vertical]
# A pattern NAME[LOW:HIGH] stands for those bits of a bus port.
foreach {patterns region} $pin_regions {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports {*}[get_ports -quiet "$bus\\\[$bit\\\]"]
      }
    } else {
      lappend ports {*}[get_ports -quiet $pattern]
    }
  }
  if {[llength $ports] == 0} {
    error "pin region $region matches no port: $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
# Pins on the vertical layer keep clear of its supply straps, which run
# to the die edge: pins placed on their tracks before the grid existed
# shorted to them, and the pins beside them had no room for access.
set strap_clearance 0.1
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $ver_layer} {
        continue
      }
      foreach edge {bottom top} y [list [$wire yMin] [$wire yMax]] limit [list [[$block getDieArea] yMin] [[$block getDieArea] yMax]] {
        if {$y == $limit} {
          set low [expr {[$wire xMin] / double([$block getDbUnitsPerMicron]) - $strap_clearance}]
          set high [expr {[$wire xMax] / double([$block getDbUnitsPerMicron]) + $strap_clearance}]
          lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
        }
      }
    }
  }
}
if {[llength $excluded] == 0} {
  error "no $ver_layer supply strap reaches the die edge, so the pin exclusions would be empty"
}
place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance 2 -min_distance_in_tracks {*}$excluded

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/floorplan_$net.rpt
}
require_supplies

report_design_area
save_stage floorplan
