name,figure,value
rrp_lane,bench_lane_mfps,333.3
rrp_lane,bench_latency_max_cycles,9
rrp_lane,cell_area_um2,1627.92
rrp_lane,core_area_um2,27508.7
rrp_lane,die_area_um2,27853.9
rrp_lane,excepted_endpoints,0
rrp_lane,exceptions,2
rrp_lane,hold_slack_ns,0.009005
rrp_lane,period_ns,1
rrp_lane,power_mw,65.2253
rrp_lane,setup_slack_ns,0.031353
rrp_lane,synth_cells,6391
rrp_lane,timed_endpoints,9276
rrp_lane,wire_length_um,278987
rrp_lane_eco,bench_lane_mfps,333.3
rrp_lane_eco,bench_latency_max_cycles,9
rrp_lane_eco,cell_area_um2,1640.31
rrp_lane_eco,core_area_um2,27508.7
rrp_lane_eco,die_area_um2,27853.9
rrp_lane_eco,eco_share_pct,1.14604
rrp_lane_eco,excepted_endpoints,0
rrp_lane_eco,exceptions,2
rrp_lane_eco,hold_slack_ns,0.009005
rrp_lane_eco,period_ns,1
rrp_lane_eco,power_mw,65.2363
rrp_lane_eco,setup_slack_ns,0.029262
rrp_lane_eco,synth_cells,6524
rrp_lane_eco,timed_endpoints,9276
rrp_lane_eco,wire_length_um,280350
rrp_learner,bench_lane_mfps,333.3
rrp_learner,bench_latency_max_cycles,9
rrp_learner,cell_area_um2,2119.45
rrp_learner,core_area_um2,26720.6
rrp_learner,die_area_um2,27060.5
rrp_learner,excepted_endpoints,0
rrp_learner,exceptions,2
rrp_learner,hold_slack_ns,0.003451
rrp_learner,period_ns,1
rrp_learner,power_mw,69.024
rrp_learner,setup_slack_ns,0.043594
rrp_learner,synth_cells,11834
rrp_learner,timed_endpoints,11284
rrp_learner,wire_length_um,327415
rrp_learner_eco,bench_lane_mfps,333.3
rrp_learner_eco,bench_latency_max_cycles,9
rrp_learner_eco,cell_area_um2,2119.45
rrp_learner_eco,core_area_um2,26720.6
rrp_learner_eco,die_area_um2,27060.5
rrp_learner_eco,excepted_endpoints,0
rrp_learner_eco,exceptions,2
rrp_learner_eco,hold_slack_ns,0.003451
rrp_learner_eco,period_ns,1
rrp_learner_eco,power_mw,69.024
rrp_learner_eco,setup_slack_ns,0.043594
rrp_learner_eco,synth_cells,11834
rrp_learner_eco,timed_endpoints,11284
rrp_learner_eco,wire_length_um,327415
rrp_top,bench_lane_mfps,333.3
rrp_top,bench_latency_max_cycles,9
rrp_top,cell_area_um2,5123.78
rrp_top,core_area_um2,159590
rrp_top,die_area_um2,160156
rrp_top,excepted_endpoints,1962
rrp_top,exceptions,10
rrp_top,hold_slack_ns,0.013565
rrp_top,max_delays_ns,1
rrp_top,period_ns,1
rrp_top,power_mw,366.882
rrp_top,setup_slack_ns,0.03797
rrp_top,synth_cells,13789
rrp_top,timed_endpoints,31486
rrp_top,wire_length_um,1.39088e+06
rrp_top_eco,bench_lane_mfps,333.3
rrp_top_eco,bench_latency_max_cycles,9
rrp_top_eco,cell_area_um2,5123.78
rrp_top_eco,core_area_um2,159590
rrp_top_eco,die_area_um2,160156
rrp_top_eco,excepted_endpoints,1962
rrp_top_eco,exceptions,10
rrp_top_eco,hold_slack_ns,0.013565
rrp_top_eco,max_delays_ns,1
rrp_top_eco,period_ns,1
rrp_top_eco,power_mw,366.928
rrp_top_eco,setup_slack_ns,0.03797
rrp_top_eco,synth_cells,13789
rrp_top_eco,timed_endpoints,31486
rrp_top_eco,wire_length_um,1.39088e+06
