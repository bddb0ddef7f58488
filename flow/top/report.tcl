source [file join [file dirname [info script]] setup.tcl]

load_stage detail_place
read_constraints $::env(FLOW_SDC)
set_wire_values

# Sign-off times the slow corner with 5% on-chip variation whatever the constraints say, so the
# placed report does the same.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
estimate_parasitics -placement

require_constrained $results/reports/unconstrained.rpt

set report $results/reports/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -4 $report]
