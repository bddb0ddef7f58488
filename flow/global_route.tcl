source [file join [file dirname [info script]] corners.tcl]

load_corners_stage cts
read_modes 1
set_wire_values
set_global_routing_layer_adjustment $routing_layers $congestion_adjustment

# FIRST ROUTE
# Without -allow_congestion the router stops on overflow, so a route that
# returns has none.
global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
write_stage_report global_route_first

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# FINAL ROUTE
global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
write_stage_report global_route

save_stage global_route
