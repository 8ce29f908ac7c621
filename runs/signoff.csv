name,figure,value
fpin_part,bench_full_load_wait_coarse_cycles,35
fpin_part,bench_full_load_wait_frame_cycles,19
fpin_part,bench_ntf_scan_wait_max,95
fpin_part,bench_sample_to_write_cycles,4
fpin_part,bench_updates_per_cycle,4
fpin_part,bench_workload_window_end_ns,2876.5
fpin_part,bench_workload_window_start_ns,524.5
fpin_part,cell_area_um2,4633.17
fpin_part,core_area_um2,9835.43
fpin_part,die_area_um2,10269.5
fpin_part,excepted_endpoints,8
fpin_part,exceptions,3
fpin_part,hold_slack_ns,0.005992
fpin_part,period_ns,1.176
fpin_part,power_mw,19.2207
fpin_part,setup_slack_ns,0.250992
fpin_part,synth_cells,26656
fpin_part,timed_endpoints,30202
fpin_part,wire_length_um,213616
fpin_part_1g,bench_full_load_wait_coarse_cycles,35
fpin_part_1g,bench_full_load_wait_frame_cycles,19
fpin_part_1g,bench_ntf_scan_wait_max,95
fpin_part_1g,bench_sample_to_write_cycles,4
fpin_part_1g,bench_updates_per_cycle,4
fpin_part_1g,bench_workload_window_end_ns,2446
fpin_part_1g,bench_workload_window_start_ns,446
fpin_part_1g,cell_area_um2,4633.17
fpin_part_1g,core_area_um2,9835.43
fpin_part_1g,die_area_um2,10269.5
fpin_part_1g,excepted_endpoints,8
fpin_part_1g,exceptions,3
fpin_part_1g,hold_slack_ns,0.005992
fpin_part_1g,period_ns,1
fpin_part_1g,power_mw,20.7264
fpin_part_1g,setup_slack_ns,0.074992
fpin_part_1g,synth_cells,26656
fpin_part_1g,timed_endpoints,30202
fpin_part_1g,wire_length_um,213616
fpin_part_deep,bench_full_load_wait_coarse_cycles,35
fpin_part_deep,bench_full_load_wait_frame_cycles,19
fpin_part_deep,bench_ntf_scan_wait_max,95
fpin_part_deep,bench_sample_to_write_cycles,4
fpin_part_deep,bench_updates_per_cycle,4
fpin_part_deep,bench_workload_window_end_ns,2876.5
fpin_part_deep,bench_workload_window_start_ns,524.5
fpin_part_deep,cell_area_um2,4649.28
fpin_part_deep,core_area_um2,9841.24
fpin_part_deep,die_area_um2,10291.6
fpin_part_deep,excepted_endpoints,8
fpin_part_deep,exceptions,3
fpin_part_deep,hold_slack_ns,0.010121
fpin_part_deep,period_ns,1.176
fpin_part_deep,power_mw,19.3056
fpin_part_deep,setup_slack_ns,0.21813
fpin_part_deep,synth_cells,26656
fpin_part_deep,timed_endpoints,30202
fpin_part_deep,wire_length_um,232474
fpin_part_deep_1g,bench_full_load_wait_coarse_cycles,35
fpin_part_deep_1g,bench_full_load_wait_frame_cycles,19
fpin_part_deep_1g,bench_ntf_scan_wait_max,95
fpin_part_deep_1g,bench_sample_to_write_cycles,4
fpin_part_deep_1g,bench_updates_per_cycle,4
fpin_part_deep_1g,bench_workload_window_end_ns,2446
fpin_part_deep_1g,bench_workload_window_start_ns,446
fpin_part_deep_1g,cell_area_um2,4649.28
fpin_part_deep_1g,core_area_um2,9841.24
fpin_part_deep_1g,die_area_um2,10291.6
fpin_part_deep_1g,excepted_endpoints,8
fpin_part_deep_1g,exceptions,3
fpin_part_deep_1g,hold_slack_ns,0.010121
fpin_part_deep_1g,period_ns,1
fpin_part_deep_1g,power_mw,20.8275
fpin_part_deep_1g,setup_slack_ns,0.04213
fpin_part_deep_1g,synth_cells,26656
fpin_part_deep_1g,timed_endpoints,30202
fpin_part_deep_1g,wire_length_um,232474
fpin_top,bench_full_load_wait_coarse_cycles,35
fpin_top,bench_full_load_wait_frame_cycles,19
fpin_top,bench_ntf_scan_wait_max,95
fpin_top,bench_sample_to_write_cycles,4
fpin_top,bench_updates_per_cycle,4
fpin_top,bench_workload_window_end_ns,2876.5
fpin_top,bench_workload_window_start_ns,524.5
fpin_top,cell_area_um2,2491.87
fpin_top,core_area_um2,65633
fpin_top,die_area_um2,65633
fpin_top,excepted_endpoints,136
fpin_top,exceptions,11
fpin_top,hold_slack_ns,0.009355
fpin_top,max_delays_ns,13.528
fpin_top,period_ns,1.176
fpin_top,power_mw,88.0377
fpin_top,setup_slack_ns,0.247546
fpin_top,synth_cells,9113
fpin_top,timed_endpoints,47585
fpin_top,wire_length_um,275219
fpin_top_1g,bench_full_load_wait_coarse_cycles,35
fpin_top_1g,bench_full_load_wait_frame_cycles,19
fpin_top_1g,bench_ntf_scan_wait_max,95
fpin_top_1g,bench_sample_to_write_cycles,4
fpin_top_1g,bench_updates_per_cycle,4
fpin_top_1g,bench_workload_window_end_ns,2446
fpin_top_1g,bench_workload_window_start_ns,446
fpin_top_1g,cell_area_um2,2491.87
fpin_top_1g,core_area_um2,65633
fpin_top_1g,die_area_um2,65633
fpin_top_1g,excepted_endpoints,136
fpin_top_1g,exceptions,11
fpin_top_1g,hold_slack_ns,0.009355
fpin_top_1g,max_delays_ns,13
fpin_top_1g,period_ns,1
fpin_top_1g,power_mw,94.3617
fpin_top_1g,setup_slack_ns,0.071546
fpin_top_1g,synth_cells,9113
fpin_top_1g,timed_endpoints,47585
fpin_top_1g,wire_length_um,275219
fpin_top_deep,bench_full_load_wait_coarse_cycles,35
fpin_top_deep,bench_full_load_wait_frame_cycles,19
fpin_top_deep,bench_ntf_scan_wait_max,95
fpin_top_deep,bench_sample_to_write_cycles,4
fpin_top_deep,bench_updates_per_cycle,4
fpin_top_deep,bench_workload_window_end_ns,2876.5
fpin_top_deep,bench_workload_window_start_ns,524.5
fpin_top_deep,cell_area_um2,2460.64
fpin_top_deep,core_area_um2,65548.6
fpin_top_deep,die_area_um2,65548.6
fpin_top_deep,excepted_endpoints,136
fpin_top_deep,exceptions,11
fpin_top_deep,hold_slack_ns,0.009908
fpin_top_deep,max_delays_ns,13.528
fpin_top_deep,period_ns,1.176
fpin_top_deep,power_mw,88.2907
fpin_top_deep,setup_slack_ns,0.241223
fpin_top_deep,synth_cells,9109
fpin_top_deep,timed_endpoints,47585
fpin_top_deep,wire_length_um,242826
fpin_top_deep_1g,bench_full_load_wait_coarse_cycles,35
fpin_top_deep_1g,bench_full_load_wait_frame_cycles,19
fpin_top_deep_1g,bench_ntf_scan_wait_max,95
fpin_top_deep_1g,bench_sample_to_write_cycles,4
fpin_top_deep_1g,bench_updates_per_cycle,4
fpin_top_deep_1g,bench_workload_window_end_ns,2446
fpin_top_deep_1g,bench_workload_window_start_ns,446
fpin_top_deep_1g,cell_area_um2,2460.64
fpin_top_deep_1g,core_area_um2,65548.6
fpin_top_deep_1g,die_area_um2,65548.6
fpin_top_deep_1g,excepted_endpoints,136
fpin_top_deep_1g,exceptions,11
fpin_top_deep_1g,hold_slack_ns,0.009908
fpin_top_deep_1g,max_delays_ns,13
fpin_top_deep_1g,period_ns,1
fpin_top_deep_1g,power_mw,94.6645
fpin_top_deep_1g,setup_slack_ns,0.065223
fpin_top_deep_1g,synth_cells,9109
fpin_top_deep_1g,timed_endpoints,47585
fpin_top_deep_1g,wire_length_um,242826
fpin_top_deep_eco2,bench_full_load_wait_coarse_cycles,35
fpin_top_deep_eco2,bench_full_load_wait_frame_cycles,19
fpin_top_deep_eco2,bench_ntf_scan_wait_max,95
fpin_top_deep_eco2,bench_sample_to_write_cycles,4
fpin_top_deep_eco2,bench_updates_per_cycle,4
fpin_top_deep_eco2,bench_workload_window_end_ns,2876.5
fpin_top_deep_eco2,bench_workload_window_start_ns,524.5
fpin_top_deep_eco2,cell_area_um2,2440.2
fpin_top_deep_eco2,cell_growth,83
fpin_top_deep_eco2,core_area_um2,65548.6
fpin_top_deep_eco2,die_area_um2,65548.6
fpin_top_deep_eco2,excepted_endpoints,48
fpin_top_deep_eco2,exceptions,12
fpin_top_deep_eco2,hold_slack_ns,0.008365
fpin_top_deep_eco2,max_delays_ns,13.528
fpin_top_deep_eco2,period_ns,1.176
fpin_top_deep_eco2,power_mw,88.3477
fpin_top_deep_eco2,setup_slack_ns,0.224173
fpin_top_deep_eco2,synth_cells,9022
fpin_top_deep_eco2,timed_endpoints,21770
fpin_top_deep_eco2,wire_length_um,242883
fpin_top_deep_eco2_1g,bench_full_load_wait_coarse_cycles,35
fpin_top_deep_eco2_1g,bench_full_load_wait_frame_cycles,19
fpin_top_deep_eco2_1g,bench_ntf_scan_wait_max,95
fpin_top_deep_eco2_1g,bench_sample_to_write_cycles,4
fpin_top_deep_eco2_1g,bench_updates_per_cycle,4
fpin_top_deep_eco2_1g,bench_workload_window_end_ns,2446
fpin_top_deep_eco2_1g,bench_workload_window_start_ns,446
fpin_top_deep_eco2_1g,cell_area_um2,2440.2
fpin_top_deep_eco2_1g,cell_growth,83
fpin_top_deep_eco2_1g,core_area_um2,65548.6
fpin_top_deep_eco2_1g,die_area_um2,65548.6
fpin_top_deep_eco2_1g,excepted_endpoints,48
fpin_top_deep_eco2_1g,exceptions,12
fpin_top_deep_eco2_1g,hold_slack_ns,0.008365
fpin_top_deep_eco2_1g,max_delays_ns,13
fpin_top_deep_eco2_1g,period_ns,1
fpin_top_deep_eco2_1g,power_mw,94.7317
fpin_top_deep_eco2_1g,setup_slack_ns,0.048173
fpin_top_deep_eco2_1g,synth_cells,9022
fpin_top_deep_eco2_1g,timed_endpoints,21770
fpin_top_deep_eco2_1g,wire_length_um,242883
