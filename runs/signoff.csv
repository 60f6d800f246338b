name,figure,value
tsa_estimator,bench_lane_samples_per_cycle,1.9998
tsa_estimator,bench_settings_latency_contended_cycles,69
tsa_estimator,bench_settings_latency_cycles,63
tsa_estimator,cell_area_um2,2730.62
tsa_estimator,core_area_um2,4333.06
tsa_estimator,die_area_um2,4622.09
tsa_estimator,excepted_endpoints,0
tsa_estimator,exceptions,2
tsa_estimator,hold_slack_ns,0.011484
tsa_estimator,period_ns,0.909
tsa_estimator,power_mw,4.43244
tsa_estimator,setup_slack_ns,0.017892
tsa_estimator,synth_cells,55448
tsa_estimator,timed_endpoints,6590
tsa_estimator,wire_length_um,65220.5
tsa_estimator_1_3,bench_lane_samples_per_cycle,1.9998
tsa_estimator_1_3,bench_settings_latency_contended_cycles,69
tsa_estimator_1_3,bench_settings_latency_cycles,63
tsa_estimator_1_3,cell_area_um2,2767.88
tsa_estimator_1_3,core_area_um2,4333.06
tsa_estimator_1_3,die_area_um2,4622.09
tsa_estimator_1_3,excepted_endpoints,0
tsa_estimator_1_3,exceptions,2
tsa_estimator_1_3,hold_slack_ns,0.011487
tsa_estimator_1_3,period_ns,0.909
tsa_estimator_1_3,power_mw,4.43337
tsa_estimator_1_3,setup_slack_ns,0.017905
tsa_estimator_1_3,synth_cells,55448
tsa_estimator_1_3,timed_endpoints,6590
tsa_estimator_1_3,wire_length_um,66394.2
tsa_lane,cell_area_um2,3841.44
tsa_lane,core_area_um2,6332.39
tsa_lane,die_area_um2,6686.97
tsa_lane,excepted_endpoints,0
tsa_lane,exceptions,2
tsa_lane,hold_slack_ns,0.010933
tsa_lane,period_ns,0.909
tsa_lane,power_mw,14.1397
tsa_lane,setup_slack_ns,0.016589
tsa_lane,synth_cells,27726
tsa_lane,timed_endpoints,13910
tsa_lane,wire_length_um,122877
tsa_lane_1_3,cell_area_um2,3891.12
tsa_lane_1_3,core_area_um2,6332.39
tsa_lane_1_3,die_area_um2,6686.97
tsa_lane_1_3,excepted_endpoints,0
tsa_lane_1_3,exceptions,2
tsa_lane_1_3,hold_slack_ns,0.010987
tsa_lane_1_3,period_ns,0.909
tsa_lane_1_3,power_mw,14.142
tsa_lane_1_3,setup_slack_ns,0.016538
tsa_lane_1_3,synth_cells,27726
tsa_lane_1_3,timed_endpoints,13910
tsa_lane_1_3,wire_length_um,123920
tsa_top,bench_lane_samples_per_cycle,1.9998
tsa_top,bench_settings_latency_contended_cycles,69
tsa_top,bench_settings_latency_cycles,63
tsa_top,cell_area_um2,1162.13
tsa_top,core_area_um2,43455.1
tsa_top,die_area_um2,45300.5
tsa_top,excepted_endpoints,292
tsa_top,exceptions,8
tsa_top,hold_slack_ns,0.004568
tsa_top,max_delays_ns,10.909
tsa_top,period_ns,0.909
tsa_top,power_mw,78.5562
tsa_top,setup_slack_ns,0.066965
tsa_top,synth_cells,6280
tsa_top,timed_endpoints,6494
tsa_top,wire_length_um,128257
tsa_top_1_3,bench_lane_samples_per_cycle,1.9998
tsa_top_1_3,bench_settings_latency_contended_cycles,69
tsa_top_1_3,bench_settings_latency_cycles,63
tsa_top_1_3,cell_area_um2,1252.44
tsa_top_1_3,core_area_um2,43455.1
tsa_top_1_3,die_area_um2,45300.5
tsa_top_1_3,excepted_endpoints,292
tsa_top_1_3,exceptions,8
tsa_top_1_3,hold_slack_ns,0.005322
tsa_top_1_3,max_delays_ns,10.909
tsa_top_1_3,period_ns,0.909
tsa_top_1_3,power_mw,78.765
tsa_top_1_3,setup_slack_ns,0.066638
tsa_top_1_3,synth_cells,6642
tsa_top_1_3,timed_endpoints,6766
tsa_top_1_3,wire_length_um,142232
tsa_top_1_4,bench_lane_samples_per_cycle,1.9998
tsa_top_1_4,bench_settings_latency_contended_cycles,69
tsa_top_1_4,bench_settings_latency_cycles,63
tsa_top_1_4,cell_area_um2,1280.12
tsa_top_1_4,core_area_um2,43455.1
tsa_top_1_4,die_area_um2,45300.5
tsa_top_1_4,excepted_endpoints,306
tsa_top_1_4,exceptions,8
tsa_top_1_4,hold_slack_ns,0.008973
tsa_top_1_4,max_delays_ns,10.909
tsa_top_1_4,period_ns,0.909
tsa_top_1_4,power_mw,78.8147
tsa_top_1_4,setup_slack_ns,0.086911
tsa_top_1_4,synth_cells,6813
tsa_top_1_4,timed_endpoints,6914
tsa_top_1_4,wire_length_um,133625
tsa_top_1_5,bench_lane_samples_per_cycle,1.9998
tsa_top_1_5,bench_settings_latency_contended_cycles,69
tsa_top_1_5,bench_settings_latency_cycles,63
tsa_top_1_5,cell_area_um2,1376.94
tsa_top_1_5,core_area_um2,43455.1
tsa_top_1_5,die_area_um2,45300.5
tsa_top_1_5,excepted_endpoints,306
tsa_top_1_5,exceptions,8
tsa_top_1_5,hold_slack_ns,0.003244
tsa_top_1_5,max_delays_ns,10.909
tsa_top_1_5,period_ns,0.909
tsa_top_1_5,power_mw,78.9434
tsa_top_1_5,setup_slack_ns,0.101139
tsa_top_1_5,synth_cells,7446
tsa_top_1_5,timed_endpoints,7314
tsa_top_1_5,wire_length_um,136848
tsa_top_eco,bench_lane_samples_per_cycle,1.9998
tsa_top_eco,bench_settings_latency_contended_cycles,69
tsa_top_eco,bench_settings_latency_cycles,63
tsa_top_eco,cell_area_um2,1229.69
tsa_top_eco,core_area_um2,43455.1
tsa_top_eco,die_area_um2,45300.5
tsa_top_eco,excepted_endpoints,292
tsa_top_eco,exceptions,8
tsa_top_eco,hold_slack_ns,0.005296
tsa_top_eco,max_delays_ns,10.909
tsa_top_eco,period_ns,0.909
tsa_top_eco,power_mw,78.7537
tsa_top_eco,setup_slack_ns,0.067311
tsa_top_eco,synth_cells,6642
tsa_top_eco,timed_endpoints,6766
tsa_top_eco,wire_length_um,141975
