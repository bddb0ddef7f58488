source [file join [file dirname [info script]] setup.tcl]

load_stage_corners hold_eco
set_wire_values

# FILL
filler_placement $fill_cells
global_connect
require_supplies

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/final_$net.rpt
}

# OUTPUTS
# The DEF and database are written before extraction, which drops the router's patches.
set final_dir $results/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $final_dir/final.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/final.spef
set ::clock_tree_built 1
set report [open $results/reports/final.rpt w]
puts $report [cell_counts]
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints $::env(FLOW_SDC)
  foreach line [slack_lines $mode] {
    puts $report $line
  }
}
close $report
puts [exec cat $results/reports/final.rpt]
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/reports/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -violators >> $results/reports/final_paths.rpt
report_design_area
