# CLOCK TREE
# LVT buffers and leaf clusters of up to 64 sinks keep the tree at six
# levels, within the 200 ps target. Smaller clusters, or a skew limit under
# 60 ps, make the builder add levels.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sink_cluster_size 64
set buffer_distance 150
set insertion_target 200
set max_skew 60
set macro_offset_limit 60 ;# ps from the registers' mean arrival
set gate_offset_limit 15 ;# ps, a gated group's mean from the registers' mean
set hold_margin 5

# ROUTING
# Global routing keeps a share of each layer's tracks for the detailed
# router, the most on M2, where the cells' pins are reached, and the least
# on M5, which runs over the macros.
set congestion_adjustment {M2 0.3 M3 0.2 M4 0.15 M5 0.1}
set route_overflow_limit 5000

# Seconds after which the router stops, leaving its markers for the count.
set route_time_limit 3600

# A route let through with overflow gets a fixed number of iterations and
# less time, because it cannot end clean.
set congested_route_iterations 8
set congested_route_time_limit 900

# FILL
# Each gap takes fill of its neighbours' threshold implant.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
