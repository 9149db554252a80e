name,figure,value
focsani,bench_antenna_interval_cycles,3273
focsani,bench_idle_end_ns,8110
focsani,bench_idle_start_ns,878
focsani,bench_latency_cycles,1557
focsani,bench_quarter_end_ns,11509
focsani,bench_quarter_start_ns,833
focsani,bench_workload_end_ns,21461
focsani,bench_workload_start_ns,833
focsani,cell_area_um2,8595.6
focsani,core_area_um2,36739.9
focsani,die_area_um2,38519.8
focsani,excepted_endpoints,16
focsani,exceptions,9
focsani,hold_slack_ns,0.009187
focsani,max_delays_ns,2.904
focsani,period_ns,0.904
focsani,power_mw,41.3125
focsani,setup_slack_ns,0.02489
focsani,synth_cells,43479
focsani,timed_endpoints,45116
focsani,wire_length_um,504485
focsani_overrun,bench_antenna_interval_cycles,3273
focsani_overrun,bench_idle_end_ns,8110
focsani_overrun,bench_idle_start_ns,878
focsani_overrun,bench_latency_cycles,1557
focsani_overrun,bench_quarter_end_ns,11509
focsani_overrun,bench_quarter_start_ns,833
focsani_overrun,bench_workload_end_ns,21461
focsani_overrun,bench_workload_start_ns,833
focsani_overrun,cell_area_um2,8595.6
focsani_overrun,core_area_um2,36739.9
focsani_overrun,die_area_um2,38519.8
focsani_overrun,excepted_endpoints,16
focsani_overrun,exceptions,9
focsani_overrun,hold_slack_ns,0.009412
focsani_overrun,max_delays_ns,2.904
focsani_overrun,period_ns,0.904
focsani_overrun,power_mw,41.3122
focsani_overrun,setup_slack_ns,0.004228
focsani_overrun,synth_cells,44017
focsani_overrun,timed_endpoints,45119
focsani_overrun,wire_length_um,504635
