source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
set_wire_values

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
report_design_area

save_stage repair
