source [file join [file dirname [info script]] corners.tcl]

load_corners_stage detail_route
read_modes 1
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# The corridors' placement blockages kept logic out until routing. They go
# now, so fill closes every row there too. Taps stay where they stand.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
global_connect
require_supplies

# Rows run under the macros and their halos, where nothing may be placed,
# so only the row length outside them must be covered by cells, taps or
# fill. The halo is taken one site wider for the snap to the site grid.
lassign $macro_halo halo_x halo_y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[$box xMin] - [microns $halo_x] - $site_width}] [expr {[$box yMin] - [microns $halo_y]}] \
      [expr {[$box xMax] + [microns $halo_x] + $site_width}] [expr {[$box yMax] + [microns $halo_y]}]]
  }
}
set spans_by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans [expr {[dict exists $spans_by_row [$row_box yMin]] ? [dict get $spans_by_row [$row_box yMin]] : {}}]
  foreach box $macro_boxes {
    lassign $box x_low y_low x_high y_high
    if {$y_low < [$row_box yMax] && [$row_box yMin] < $y_high} {
      lappend spans [list $x_low $x_high]
    }
  }
  set x [$row_box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      lappend gaps [format "%s at x %.3f to %.3f" [$row getName] [expr {double($x) / $dbu}] [expr {double($low) / $dbu}]]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$row_box xMax]} {
    lappend gaps [format "%s at x %.3f to its end" [$row getName] [expr {double($x) / $dbu}]]
  }
}
if {[llength $gaps] > 0} {
  puts [join [lrange $gaps 0 9] "\n"]
  error "[llength $gaps] gaps left in the rows"
}

# CHECKS
check_placement -verbose -report_file_name $results/reports/final_placement.rpt
# A route let through with overflow leaves opens and shorts, which are
# counted here and left for the router's markers to show.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
set wiring_faults [check_wiring]
set sink [open $results/reports/final_counts.rpt w]
puts $sink "wiring_faults $wiring_faults"
close $sink
if {$wiring_faults != 0 && !$allow_congestion} {
  error "check_wiring found $wiring_faults faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/final_$net.rpt
}

# OUTPUTS
# The DEF and database are written before extraction, which drops the
# router's patches.
set final_dir $results/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $filler_masters [list TAPCELL_ASAP7_75t_R]] $final_dir/final.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/final.spef
write_stage_report final
