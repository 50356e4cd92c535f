name,figure,value
castres_engine-func,bench_latency_cycles,41
castres_engine-func,bench_pass_cycles,9373
castres_engine-func,bench_shift_end_ns,6077
castres_engine-func,bench_shift_full_ns,5077
castres_engine-func,bench_window_samples,32
castres_engine-func,cell_area_um2,3146.17
castres_engine-func,core_area_um2,6737.13
castres_engine-func,die_area_um2,7096.38
castres_engine-func,excepted_endpoints,8
castres_engine-func,exceptions,14
castres_engine-func,hold_slack_ns,0.008872
castres_engine-func,max_delays_ns,0.4
castres_engine-func,period_ns,1
castres_engine-func,power_mw,24.2075
castres_engine-func,setup_slack_ns,0.052837
castres_engine-func,synth_cells,19516
castres_engine-func,timed_endpoints,34021
castres_engine-func,wire_length_um,88165.8
castres_engine-shift,bench_latency_cycles,41
castres_engine-shift,bench_pass_cycles,9373
castres_engine-shift,bench_shift_end_ns,6077
castres_engine-shift,bench_shift_full_ns,5077
castres_engine-shift,bench_window_samples,32
castres_engine-shift,cell_area_um2,3146.17
castres_engine-shift,core_area_um2,6737.13
castres_engine-shift,die_area_um2,7096.38
castres_engine-shift,excepted_endpoints,8
castres_engine-shift,exceptions,14
castres_engine-shift,hold_slack_ns,0.008872
castres_engine-shift,max_delays_ns,0.4
castres_engine-shift,period_ns,1
castres_engine-shift,power_mw,7.27527
castres_engine-shift,setup_slack_ns,0.052837
castres_engine-shift,synth_cells,19516
castres_engine-shift,timed_endpoints,34021
castres_engine-shift,wire_length_um,88165.8
castres_engine_1200-func,bench_latency_cycles,41
castres_engine_1200-func,bench_pass_cycles,9373
castres_engine_1200-func,bench_shift_end_ns,6077
castres_engine_1200-func,bench_shift_full_ns,5077
castres_engine_1200-func,bench_window_samples,32
castres_engine_1200-func,cell_area_um2,3226.09
castres_engine_1200-func,core_area_um2,6737.13
castres_engine_1200-func,die_area_um2,7096.38
castres_engine_1200-func,excepted_endpoints,8
castres_engine_1200-func,exceptions,14
castres_engine_1200-func,hold_slack_ns,0.012135
castres_engine_1200-func,max_delays_ns,0.3332
castres_engine_1200-func,period_ns,0.833
castres_engine_1200-func,power_mw,29.2683
castres_engine_1200-func,setup_slack_ns,0.044521
castres_engine_1200-func,synth_cells,20172
castres_engine_1200-func,timed_endpoints,34025
castres_engine_1200-func,wire_length_um,90857.1
castres_engine_1200-shift,bench_latency_cycles,41
castres_engine_1200-shift,bench_pass_cycles,9373
castres_engine_1200-shift,bench_shift_end_ns,6077
castres_engine_1200-shift,bench_shift_full_ns,5077
castres_engine_1200-shift,bench_window_samples,32
castres_engine_1200-shift,cell_area_um2,3226.09
castres_engine_1200-shift,core_area_um2,6737.13
castres_engine_1200-shift,die_area_um2,7096.38
castres_engine_1200-shift,excepted_endpoints,8
castres_engine_1200-shift,exceptions,14
castres_engine_1200-shift,hold_slack_ns,0.012135
castres_engine_1200-shift,max_delays_ns,0.3332
castres_engine_1200-shift,period_ns,0.833
castres_engine_1200-shift,power_mw,7.45585
castres_engine_1200-shift,setup_slack_ns,0.044521
castres_engine_1200-shift,synth_cells,20172
castres_engine_1200-shift,timed_endpoints,34025
castres_engine_1200-shift,wire_length_um,90857.1
castres_rte-func,bench_latency_cycles,41
castres_rte-func,bench_pass_cycles,9373
castres_rte-func,bench_shift_end_ns,6077
castres_rte-func,bench_shift_full_ns,5077
castres_rte-func,bench_window_samples,32
castres_rte-func,cell_area_um2,2544.28
castres_rte-func,core_area_um2,60251.8
castres_rte-func,die_area_um2,61380
castres_rte-func,excepted_endpoints,2544
castres_rte-func,exceptions,33
castres_rte-func,hold_slack_ns,0.011099
castres_rte-func,latency_over_window,9
castres_rte-func,max_delays_ns,24
castres_rte-func,period_ns,1
castres_rte-func,power_mw,120.192
castres_rte-func,setup_slack_ns,0.058288
castres_rte-func,synth_cells,10942
castres_rte-func,timed_endpoints,24984
castres_rte-func,wire_length_um,147245
castres_rte-shift,bench_latency_cycles,41
castres_rte-shift,bench_pass_cycles,9373
castres_rte-shift,bench_shift_end_ns,6077
castres_rte-shift,bench_shift_full_ns,5077
castres_rte-shift,bench_window_samples,32
castres_rte-shift,cell_area_um2,2544.28
castres_rte-shift,core_area_um2,60251.8
castres_rte-shift,die_area_um2,61380
castres_rte-shift,excepted_endpoints,2544
castres_rte-shift,exceptions,33
castres_rte-shift,hold_slack_ns,0.011099
castres_rte-shift,latency_over_window,9
castres_rte-shift,max_delays_ns,24
castres_rte-shift,period_ns,1
castres_rte-shift,power_mw,36.8375
castres_rte-shift,setup_slack_ns,0.058288
castres_rte-shift,synth_cells,10942
castres_rte-shift,timed_endpoints,24984
castres_rte-shift,wire_length_um,147245
castres_rte_1200-func,bench_latency_cycles,41
castres_rte_1200-func,bench_pass_cycles,9373
castres_rte_1200-func,bench_shift_end_ns,6077
castres_rte_1200-func,bench_shift_full_ns,5077
castres_rte_1200-func,bench_window_samples,32
castres_rte_1200-func,cell_area_um2,2492.06
castres_rte_1200-func,core_area_um2,60251.8
castres_rte_1200-func,die_area_um2,61380
castres_rte_1200-func,excepted_endpoints,2532
castres_rte_1200-func,exceptions,33
castres_rte_1200-func,hold_slack_ns,0.013504
castres_rte_1200-func,latency_over_window,9
castres_rte_1200-func,max_delays_ns,23.833
castres_rte_1200-func,pass_time_ns,7807.71
castres_rte_1200-func,period_ns,0.833
castres_rte_1200-func,power_mw,144.831
castres_rte_1200-func,setup_slack_ns,0.073607
castres_rte_1200-func,synth_cells,11108
castres_rte_1200-func,timed_endpoints,24936
castres_rte_1200-func,wire_length_um,150403
castres_rte_1200-shift,bench_latency_cycles,41
castres_rte_1200-shift,bench_pass_cycles,9373
castres_rte_1200-shift,bench_shift_end_ns,6077
castres_rte_1200-shift,bench_shift_full_ns,5077
castres_rte_1200-shift,bench_window_samples,32
castres_rte_1200-shift,cell_area_um2,2492.06
castres_rte_1200-shift,core_area_um2,60251.8
castres_rte_1200-shift,die_area_um2,61380
castres_rte_1200-shift,excepted_endpoints,2532
castres_rte_1200-shift,exceptions,33
castres_rte_1200-shift,hold_slack_ns,0.013504
castres_rte_1200-shift,latency_over_window,9
castres_rte_1200-shift,max_delays_ns,23.833
castres_rte_1200-shift,pass_time_ns,7807.71
castres_rte_1200-shift,period_ns,0.833
castres_rte_1200-shift,power_mw,37.6432
castres_rte_1200-shift,setup_slack_ns,0.073607
castres_rte_1200-shift,synth_cells,11108
castres_rte_1200-shift,timed_endpoints,24936
castres_rte_1200-shift,wire_length_um,150403
