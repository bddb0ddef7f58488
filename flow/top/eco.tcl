source [file join [file dirname [info script]] setup.tcl]

# START
# The signed-off top, read with the changed lane's views. Its own layout
# changes only if the new views break its timing.
set results_top $results
set results $::env(ECO_START)
load_stage_corners final/final
set results $results_top
set_wire_values

# TIMING WITH THE CHANGED LANE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
set failing {}
set report_file $results/reports/eco.rpt
file mkdir $results/reports
set report [open $report_file w]
puts $report [cell_counts]
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints $::env(FLOW_SDC)
  foreach line [slack_lines $mode] {
    puts $report $line
    if {[regexp {wns\s+(-[0-9.]+)} $line -> slack] && $slack < 0} {
      lappend failing $line
    }
  }
}
close $report
puts [exec cat $report_file]
if {[llength $failing] > 0} {
  error "the changed lane's views break the top's timing:\n[join $failing \n]"
}

# OUTPUTS
# Nothing in the top needed to change, so its database is written again as it is.
set final_dir $results/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $final_dir/final.v
write_spef $final_dir/final.spef
