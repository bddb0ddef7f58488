# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
  func { set period 1000 }
  shift { set period 10000 }
  default { error "rrp_lane.sdc: no mode named '$mode'" }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they take twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# SCAN CONTROLS
# Scan enable and test mode are plain nets from the top: both 0 in func mode, 1 in shift mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# The layout flow leaves scan_en free in shift mode. The timer passes no edge through a clock gate
# whose test enable is held at 1, so the gated flops and their scan inputs would go untimed there.
if {$mode eq "func" || ![info exists ::flow_scan_enable_free]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every partition port leaves or enters a register with one cycle of wire to the register on the
# other side, so each side gets 60% of the period. Chain ends take the same share in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# core reset, slot, descriptors, replica writes, queue depths, register requests
set inputs [get_ports {rst_n slot_sync dsc_* rpl_* qd_* cfg_req_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# init done, results, learn events, register responses
set outputs [get_ports {init_done res_* lrn_* cfg_rsp_*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
