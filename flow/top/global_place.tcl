source [file join [file dirname [info script]] setup.tcl]

load_stage bus_place
read_constraints $::env(FLOW_SDC)
require_constrained $results/reports/unconstrained_global_place.rpt
set_wire_values

global_placement -timing_driven -density $place_density

save_stage global_place
