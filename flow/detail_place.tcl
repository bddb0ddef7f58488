source [file join [file dirname [info script]] setup.tcl]

load_stage repair
detailed_placement
optimize_mirroring
check_placement -verbose
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/placed_$net.rpt
}
report_design_area

save_stage detail_place
