name,figure,value
tsa_estimator,bench_lane_samples_per_cycle,1.9998
tsa_estimator,bench_settings_latency_cycles,63
tsa_estimator,cell_area_um2,2732.88
tsa_estimator,core_area_um2,4333.06
tsa_estimator,die_area_um2,4622.09
tsa_estimator,excepted_endpoints,0
tsa_estimator,exceptions,2
tsa_estimator,hold_slack_ns,0.012811
tsa_estimator,period_ns,0.909
tsa_estimator,power_mw,4.41335
tsa_estimator,setup_slack_ns,0.017919
tsa_estimator,synth_cells,55448
tsa_estimator,timed_endpoints,6590
tsa_estimator,wire_length_um,65112.8
tsa_lane,bench_lane_samples_per_cycle,1.9998
tsa_lane,bench_settings_latency_cycles,63
tsa_lane,cell_area_um2,3838.59
tsa_lane,core_area_um2,6332.39
tsa_lane,die_area_um2,6686.97
tsa_lane,excepted_endpoints,0
tsa_lane,exceptions,2
tsa_lane,hold_slack_ns,0.011671
tsa_lane,period_ns,0.909
tsa_lane,power_mw,13.7981
tsa_lane,setup_slack_ns,0.012375
tsa_lane,synth_cells,27599
tsa_lane,timed_endpoints,13850
tsa_lane,wire_length_um,123109
tsa_top,bench_lane_samples_per_cycle,1.9998
tsa_top,bench_settings_latency_cycles,63
tsa_top,cell_area_um2,1164.77
tsa_top,core_area_um2,43455.1
tsa_top,die_area_um2,45300.5
tsa_top,excepted_endpoints,292
tsa_top,exceptions,8
tsa_top,hold_slack_ns,0.007755
tsa_top,max_delays_ns,10.909
tsa_top,period_ns,0.909
tsa_top,power_mw,77.1764
tsa_top,setup_slack_ns,0.133103
tsa_top,synth_cells,6280
tsa_top,timed_endpoints,6494
tsa_top,wire_length_um,126572
