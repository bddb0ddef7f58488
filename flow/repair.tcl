source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement
repair_design

# Placement leaves the decode cones that fan out to the macros with long
# detours through the corridors, so setup is repaired here as well as
# after the clock tree.
repair_timing -setup
report_design_area

save_stage repair
