source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap
read_constraints $::env(FLOW_SDC)
require_constrained $results/reports/unconstrained_global_place.rpt
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers

global_placement -timing_driven -density $place_density

save_stage global_place
