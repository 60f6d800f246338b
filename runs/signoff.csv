name,figure,value
tsa_estimator,bench_lane_samples_per_cycle,1.9998
tsa_estimator,bench_settings_latency_cycles,63
tsa_estimator,cell_area_um2,2732.66
tsa_estimator,core_area_um2,4333.06
tsa_estimator,die_area_um2,4622.09
tsa_estimator,excepted_endpoints,0
tsa_estimator,exceptions,2
tsa_estimator,hold_slack_ns,0.01357
tsa_estimator,period_ns,0.909
tsa_estimator,power_mw,4.41821
tsa_estimator,setup_slack_ns,0.019822
tsa_estimator,synth_cells,55448
tsa_estimator,timed_endpoints,6590
tsa_estimator,wire_length_um,65930.6
tsa_lane,bench_lane_samples_per_cycle,1.9998
tsa_lane,bench_settings_latency_cycles,63
tsa_lane,cell_area_um2,3834.96
tsa_lane,core_area_um2,6346.62
tsa_lane,die_area_um2,6701.67
tsa_lane,excepted_endpoints,0
tsa_lane,exceptions,2
tsa_lane,hold_slack_ns,0.012614
tsa_lane,period_ns,0.909
tsa_lane,power_mw,13.824
tsa_lane,setup_slack_ns,0.008194
tsa_lane,synth_cells,27658
tsa_lane,timed_endpoints,13850
tsa_lane,wire_length_um,124274
