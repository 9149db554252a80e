name,figure,value
focsani,bench_antenna_interval_cycles,3273
focsani,bench_idle_end_ns,8110
focsani,bench_idle_start_ns,878
focsani,bench_latency_cycles,1557
focsani,bench_quarter_end_ns,11509
focsani,bench_quarter_start_ns,833
focsani,bench_workload_end_ns,21461
focsani,bench_workload_start_ns,833
focsani,cell_area_um2,8769.71
focsani,core_area_um2,36739.9
focsani,die_area_um2,38519.8
focsani,excepted_endpoints,16
focsani,exceptions,9
focsani,hold_slack_ns,0.008759
focsani,max_delays_ns,2.904
focsani,period_ns,0.904
focsani,power_mw,41.7752
focsani,setup_slack_ns,0.11199
focsani,synth_cells,44399
focsani,timed_endpoints,45436
focsani,wire_length_um,502916
focsani_10x,bench_antenna_interval_cycles,3273
focsani_10x,bench_idle_end_ns,7302
focsani_10x,bench_idle_start_ns,790
focsani_10x,bench_latency_cycles,1557
focsani_10x,bench_quarter_end_ns,10364
focsani_10x,bench_quarter_start_ns,751
focsani_10x,bench_workload_end_ns,19324
focsani_10x,bench_workload_start_ns,751
focsani_10x,cell_area_um2,8769.71
focsani_10x,core_area_um2,36739.9
focsani_10x,die_area_um2,38519.8
focsani_10x,excepted_endpoints,16
focsani_10x,exceptions,9
focsani_10x,hold_slack_ns,0.008759
focsani_10x,max_delays_ns,2.8138
focsani_10x,period_ns,0.8138
focsani_10x,power_mw,46.3081
focsani_10x,setup_slack_ns,0.02179
focsani_10x,synth_cells,44399
focsani_10x,timed_endpoints,45436
focsani_10x,wire_length_um,502916
focsani_compact,bench_antenna_interval_cycles,3273
focsani_compact,bench_idle_end_ns,8110
focsani_compact,bench_idle_start_ns,878
focsani_compact,bench_latency_cycles,1557
focsani_compact,bench_quarter_end_ns,11509
focsani_compact,bench_quarter_start_ns,833
focsani_compact,bench_workload_end_ns,21461
focsani_compact,bench_workload_start_ns,833
focsani_compact,cell_area_um2,8637.83
focsani_compact,core_area_um2,28096.4
focsani_compact,die_area_um2,29655.9
focsani_compact,excepted_endpoints,16
focsani_compact,exceptions,9
focsani_compact,hold_slack_ns,0.008752
focsani_compact,max_delays_ns,2.904
focsani_compact,period_ns,0.904
focsani_compact,power_mw,41.5578
focsani_compact,setup_slack_ns,0.024948
focsani_compact,synth_cells,44399
focsani_compact,timed_endpoints,45436
focsani_compact,wire_length_um,468802
