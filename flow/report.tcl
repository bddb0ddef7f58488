source [file join [file dirname [info script]] setup.tcl]

load_stage detail_place
read_constraints $::env(FLOW_SDC)
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement

require_constrained $results/reports/unconstrained.rpt

set report $results/reports/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
