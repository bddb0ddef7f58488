# FLOORPLAN
# Columns from west to east. A top column or channel gives its width, a partition its orientation
# and takes the width of its abstract, and the east column keeps what is left of the die.
set die_width 447.0
# The strip is one partition step under 10 um, so that the die stays 358.29 um tall with the
# core's top row below its north edge.
set south_strip_height 9.96
# Lane 2 sends its results, learn events and queue depths out of its front
# edge into the channel toward lane 3, whose back faces it. At 4 um that
# channel overflowed global routing at those pins' heights, so it is 8 um
# wide, and the stage 2 channel gives up the width.
set columns {
  {west_column 12.0}
  {u_lane0 R0}
  {channel 4.0}
  {u_lane1 R0}
  {stage2_channel 5.8}
  {u_learner R0}
  {channel 4.0}
  {u_lane2 MY}
  {channel 8.0}
  {u_lane3 MY}
  {east_column}
}
set max_channel_width 12.0
set min_east_width 15.0

# Partitions stand on the M5 pitch in x and the M4 pitch in y, so that their pins meet the top's
# tracks in R0 and in MY.
set partition_grid 0.048
set core_margin {0.432 0.27}
set partition_halo {0.432 0.27}

# PINS
set pin_layers {horizontal M4 vertical M5}
set pin_regions {
  {dsc*}                                    left:14-190
  {qd_*}                                    right:168-192
  {res*}                                    right:196-260
  {ring_in_*}                               bottom:1-20
  {ring_out_*}                              bottom:427-446
  {clk rst_n ring_clk ring_rst_n}           bottom:200-250
  {scan_en test_mode scan_in* scan_out*}    bottom:20-427
}

# The packet bus pins sit on M6 at the same height on both edges, spread over the partitions'
# height, and keep clear of the M8 straps, whose via stacks to the partitions cut M6.
set bus_pin_layer M6
set bus_in_port pkt_in
set bus_out_port pkt_out
set bus_pin_margin 2.0
set bus_strap_clearance 0.2

# TAPS
set tap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# Rails and M5 straps repeat the partitions' own grid in the top's columns. M8 and M9 cover the
# die, and the M8 straps drop to the partitions' M5 straps.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
set upper_strap_width 1.6
set upper_strap_pitch 10.8
# On M8, a VDD strap lies near each partition edge and the VSS straps 5.4 um inside them. At an
# offset of 2 um the top 8.8 um of every partition had no VDD strap, and its M5 straps carried that
# current 10 um further. At 10 um the bottom strap's via stacks stood on the partitions' south edge,
# beside the M6 wires that reach the south pins, and detailed routing left 63 markers there.
set m8_strap_offset 10.8
set m9_strap_offset 2.0
set upper_cut_pitch 0.114

# pdngen packs the V6 cuts of a stack 34 nm apart where the kit's rules ask for 45 nm.
set stack_cut_pitch 0.078
# The stack's M6 pads run across the M8 strap, and M6 allows at most 640 nm in that direction, so a
# stack takes at most eight rows of cuts (about 0.6 um) of the strap's twenty.
set stack_max_rows 8

# Bumps of each rail stand on a 50 um grid, the two rails 25 um apart in x and y. A bump feeds the
# M9 straps of its rail that cross its 16 um pad, so one rail's straps must be under 16 um apart.
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 2.0
set bump_origins {VDD {12.5 12.5} VSS {37.5 37.5}}

# PACKET BUS
# Each stage stands between two edges, given as a partition or the core, at the height of its bit.
set bus_stages {
  u_pkt_stage1 {core u_lane0 west}
  u_pkt_stage2 {u_lane1 u_learner middle}
  u_pkt_stage3 {u_lane3 core east}
}
set bus_pin_reach 15.0

# PLACEMENT
# Repairs use what synthesis may use: no fractional sizes, and no SLVT, whose share is bounded.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set place_density 0.6
set routing_layers M2-M7

# Clock wires keep to M4 and up, because the tree on M2 and M3 gained over 100 ps of skew between
# the placement estimate and the global routes.
set clock_routing_layers M4-M7

# The top's long wires run over the partitions on M6 and M7, so placement estimates take those
# layers' values, not the kit's average over all layers.
set estimate_layers {M6 M7}

# SCAN
# Four chains on clk and one on ring_clk follow the partitions' 20 chains, and the scan swap
# sees all 25 chain inputs.
set scan_chain_clocks {20 clk 21 clk 22 clk 23 clk 24 ring_clk}
set scan_chains 25

# Synchronizer flops keep their plain masters and stay off the chains.
set scan_exclude {*u_*sync.stage* *u_ring_to_core.stage* *u_core_to_ring.stage*}

# TIMING
set ocv_derate 0.05

# CLOCK TREE
# Clock pins at the typical corner may see at most 60 ps of slew, which is about 80 ps at the slow
# corner. Port registers sit at both die edges and must stay within 30 ps of each other.
set clock_max_slew 80
set clock_max_skew 30

# The trunks cross the die in the south strip and over the partitions. Unbuffered, a 150 um trunk
# took 160 ps at global route against the tree builder's estimate of a third of that.
set clock_buffer_distance 60
# Leaves of up to 40 sinks, as in the partitions. The builder's own clustering put gated nets of 7 to
# 37 sinks under three buffer levels, 30 to 57 ps after the registers' mean, past the port skew limit.
set clock_sink_cluster_size 40
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L

# Each partition's registers are to see clk within this many ps of the top's mean arrival.
set partition_clock_pin clk
set partition_clock_tolerance 12
set partition_clock_rounds 24

# Gated and free registers of the top are to meet within this many ps.
set gate_clock_tolerance 12

# A gate's flops are split by a grid of this many um, and each square gets a copy of the gate.
set gate_clone_span 80

# Registers whose leaves sit one delay buffer late, for the hold of the outputs that they drive.
set late_output_registers {u_pkt_stage3.*}

# TIMING REPAIR
# From the clock tree on, repairs estimate wires by the kit's average over all layers. Timing on M6
# and M7 alone missed the column logic by 200 to 400 ps at global route.
set tree_estimate_layers average
set hold_margin 5
# On the routed database, hold is repaired 16 ps past zero, on parasitics extracted as sign-off
# extracts them, which keeps the hold slack of release 1.1 at sign-off.
set hold_eco_margin 16
# The outputs are then repaired without credit for a shared clock path, as flat timing sees them
# (flow/top/hold_eco.tcl), to this margin. The flat reference register's arrival differs from the
# top's by a few ps.
set output_hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# The supply stacks from M5 to M8 stand 5.4 um apart under every M8 strap, and their M6 and M7
# pads close about 15% of the M6 tracks and 5% of the M7 tracks. Global routing does not count
# them, and the detailed router then met thousands of shorts there.
set global_route_adjustments {M6 0.2 M7 0.1}
set route_overflow_limit 2000

# Seconds after which the router stops and leaves its markers for the count.
set route_time_limit 3600
# a first pass with overflow stops sooner, since its markers only list the open items
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"} {
  set route_time_limit 1200
}

# FILL
# A row takes fill of each threshold voltage that its cells use.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
