# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
  func {
    set core_period 1000
    set ring_period 4000
  }
  shift {
    set core_period 10000
    set ring_period 10000
  }
  default { error "rrp_top.sdc: no mode named '$mode'" }
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN CONTROLS
# Scan enable and test mode come from the south pins: both 0 in func mode, 1 in shift mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# The layout flow leaves scan_en free in shift mode. The timer passes no edge through a clock gate
# whose test enable is held at 1, so the gated flops and their scan inputs would go untimed there.
if {$mode eq "func" || ![info exists ::flow_scan_enable_free]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK PORTS
# Budgets are shares of the port's clock period, which give the specification's figures in func mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# descriptors, west
set dsc_in [get_ports {dsc*_valid dsc*_data*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $dsc_in
set_input_delay {*}$core_outside -min 0 $dsc_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports dsc*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dsc*_ready]

# packet bus, west to east
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports pkt_in*]
set_input_delay {*}$core_outside -min 0 [get_ports pkt_in*]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports pkt_out*]
set_output_delay {*}$core_outside -min 0 [get_ports pkt_out*]

# results, east
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports res*]
set_output_delay {*}$core_outside -min 0 [get_ports res*]

# queue depths, east
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports qd_*]
set_input_delay {*}$core_outside -min 0 [get_ports qd_*]

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# SCAN CHAIN ENDS
# The tester drives and strobes each chain end on the edge of that chain's clock: clk for chains 0 to
# 23, ring_clk for chain 24. Its pads and package get 30% of the shift period each way. The
# partitions keep 40% inside their chain ends, which leaves 3 ns for the buffered nets between.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[24]}]
set ring_scan_out [get_ports {scan_out[24]}]
set_input_delay {*}$core_outside -max [expr {0.30 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Nothing that the chain ends carry is captured while scan_en is 0, so func mode drops their setup
# checks and keeps their hold checks.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously and reaches only reset synchronizers. A bound of 1 ns (one func-mode core period, in both modes) keeps its pin-to-synchronizer
# delay under a cycle of either clock. Hold is not timed on them, since the release is synchronized.
set crossing_bound 1000
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $crossing_bound
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk meet only in the ring stops and the reset unit, through two-flop synchronizers.
# The ring stops' request and response words are held until the other side acknowledges. The same
# 1 ns bound between the registers of the two domains lets every held word settle before the
# synchronizer that qualifies it passes its second stage. Hold is not timed across, since the clocks
# have no phase relation.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay -ignore_clock_latency -from $core_registers -to $ring_registers $crossing_bound
set_max_delay -ignore_clock_latency -from $ring_registers -to $core_registers $crossing_bound
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
