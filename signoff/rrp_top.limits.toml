kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = ["dsc*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["pkt_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pkt_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["qd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_lane_mfps"
min = 333.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
min = 160150
max = 160160
