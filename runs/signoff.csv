name,figure,value
ranging_estimator,bench_round_cycles,76602
ranging_estimator,bench_single_path_round_cycles,38148
ranging_estimator,cell_area_um2,10556.1
ranging_estimator,core_area_um2,32543.3
ranging_estimator,die_area_um2,34039.5
ranging_estimator,die_aspect_ratio,1.49964
ranging_estimator,excepted_endpoints,1865
ranging_estimator,exceptions,15
ranging_estimator,hold_slack_ns,0.005283
ranging_estimator,max_delays_ns,5.78571
ranging_estimator,period_ns,0.892857
ranging_estimator,power_mw,75.6848
ranging_estimator,setup_slack_ns,0.039741
ranging_estimator,synth_cells,67791
ranging_estimator,timed_endpoints,44895
ranging_estimator,wire_length_um,366805
ranging_estimator_paths,bench_round_cycles,76602
ranging_estimator_paths,bench_single_path_round_cycles,38148
ranging_estimator_paths,cell_area_um2,10344.3
ranging_estimator_paths,core_area_um2,32543.3
ranging_estimator_paths,die_area_um2,34039.5
ranging_estimator_paths,die_aspect_ratio,1.49964
ranging_estimator_paths,excepted_endpoints,1865
ranging_estimator_paths,exceptions,15
ranging_estimator_paths,hold_slack_ns,0.007191
ranging_estimator_paths,max_delays_ns,5.78571
ranging_estimator_paths,period_ns,0.892857
ranging_estimator_paths,power_mw,75.1703
ranging_estimator_paths,setup_slack_ns,0.03384
ranging_estimator_paths,synth_cells,67294
ranging_estimator_paths,timed_endpoints,44643
ranging_estimator_paths,wire_length_um,366560
