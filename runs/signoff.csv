name,figure,value
fpin_part,bench_full_load_wait_coarse_cycles,35
fpin_part,bench_full_load_wait_frame_cycles,19
fpin_part,bench_ntf_scan_wait_max,95
fpin_part,bench_sample_to_write_cycles,4
fpin_part,bench_updates_per_cycle,4
fpin_part,bench_workload_window_end_ns,2876.5
fpin_part,bench_workload_window_start_ns,524.5
fpin_part,cell_area_um2,4657.93
fpin_part,core_area_um2,9835.43
fpin_part,die_area_um2,10269.5
fpin_part,excepted_endpoints,8
fpin_part,exceptions,4
fpin_part,hold_slack_ns,0.009049
fpin_part,period_ns,1.176
fpin_part,power_mw,19.2204
fpin_part,setup_slack_ns,0.072422
fpin_part,synth_cells,28699
fpin_part,timed_endpoints,24548
fpin_part,wire_length_um,216171
fpin_top,bench_full_load_wait_coarse_cycles,35
fpin_top,bench_full_load_wait_frame_cycles,19
fpin_top,bench_ntf_scan_wait_max,95
fpin_top,bench_sample_to_write_cycles,4
fpin_top,bench_updates_per_cycle,4
fpin_top,bench_workload_window_end_ns,2876.5
fpin_top,bench_workload_window_start_ns,524.5
fpin_top,cell_area_um2,2427.1
fpin_top,core_area_um2,65633
fpin_top,die_area_um2,65633
fpin_top,excepted_endpoints,48
fpin_top,exceptions,12
fpin_top,hold_slack_ns,0.010761
fpin_top,max_delays_ns,13.528
fpin_top,period_ns,1.176
fpin_top,power_mw,87.9897
fpin_top,setup_slack_ns,0.042554
fpin_top,synth_cells,8817
fpin_top,timed_endpoints,21770
fpin_top,wire_length_um,267868
fpin_top_eco1,bench_full_load_wait_coarse_cycles,35
fpin_top_eco1,bench_full_load_wait_frame_cycles,19
fpin_top_eco1,bench_ntf_scan_wait_max,95
fpin_top_eco1,bench_sample_to_write_cycles,4
fpin_top_eco1,bench_updates_per_cycle,4
fpin_top_eco1,bench_workload_window_end_ns,2876.5
fpin_top_eco1,bench_workload_window_start_ns,524.5
fpin_top_eco1,cell_area_um2,2427.1
fpin_top_eco1,core_area_um2,65633
fpin_top_eco1,die_area_um2,65633
fpin_top_eco1,excepted_endpoints,48
fpin_top_eco1,exceptions,12
fpin_top_eco1,hold_slack_ns,0.010761
fpin_top_eco1,max_delays_ns,13.528
fpin_top_eco1,period_ns,1.176
fpin_top_eco1,power_mw,87.9897
fpin_top_eco1,setup_slack_ns,0.042554
fpin_top_eco1,synth_cells,8813
fpin_top_eco1,timed_endpoints,21770
fpin_top_eco1,wire_length_um,267870
