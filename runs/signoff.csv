name,figure,value
marsabit_sync,bench_offset_latency_cycles,24.28
marsabit_sync,bench_pairs_per_us,640
marsabit_sync,bench_report_latency_ns,3762.4
marsabit_sync,cell_area_um2,13625.6
marsabit_sync,core_area_um2,35313.9
marsabit_sync,die_area_um2,36956.2
marsabit_sync,excepted_endpoints,2200
marsabit_sync,exceptions,29
marsabit_sync,hold_slack_ns,0.006979
marsabit_sync,max_delays_ns,4.2292
marsabit_sync,period_ns,0.8889
marsabit_sync,power_mw,46.7118
marsabit_sync,setup_slack_ns,0.02251
marsabit_sync,synth_cells,90314
marsabit_sync,timed_endpoints,88180
marsabit_sync,wire_length_um,505988
marsabit_sync_eco,bench_offset_latency_cycles,24.28
marsabit_sync_eco,bench_pairs_per_us,640
marsabit_sync_eco,bench_report_latency_ns,3762.4
marsabit_sync_eco,cell_area_um2,13425.1
marsabit_sync_eco,core_area_um2,35313.9
marsabit_sync_eco,die_area_um2,36956.2
marsabit_sync_eco,excepted_endpoints,2166
marsabit_sync_eco,exceptions,30
marsabit_sync_eco,hold_slack_ns,0.007212
marsabit_sync_eco,max_delays_ns,4.2292
marsabit_sync_eco,period_ns,0.8889
marsabit_sync_eco,power_mw,73.4377
marsabit_sync_eco,setup_slack_ns,0.008635
marsabit_sync_eco,synth_cells,89021
marsabit_sync_eco,timed_endpoints,85932
marsabit_sync_eco,wire_length_um,511716
