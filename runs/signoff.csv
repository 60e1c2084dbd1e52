name,figure,value
ima,added_latency_spread_cycles,0
ima,bench_added_latency_cycles,9
ima,bench_ds_mbps,680.04
ima,bench_max_added_latency_cycles,9
ima,bench_min_added_latency_cycles,9
ima,bench_us_mbps,680.04
ima,cell_area_um2,1.9332e+06
ima,core_area_um2,1.02891e+07
ima,die_area_um2,1.04315e+07
ima,excepted_endpoints,29776
ima,exceptions,21
ima,hold_slack_ns,0.091261
ima,max_delays_ns,71.764
ima,period_ns,11.764
ima,power_mw,56.5762
ima,setup_slack_ns,0.713285
ima,synth_cells,67846
ima,timed_endpoints,98536
ima,wire_length_um,9.16178e+06
ima-eco,added_latency_spread_cycles,0
ima-eco,bench_added_latency_cycles,9
ima-eco,bench_ds_mbps,680.04
ima-eco,bench_max_added_latency_cycles,9
ima-eco,bench_min_added_latency_cycles,9
ima-eco,bench_us_mbps,680.04
ima-eco,cell_area_um2,1.97474e+06
ima-eco,core_area_um2,1.02891e+07
ima-eco,die_area_um2,1.04315e+07
ima-eco,eco_changed_pct,4.2159
ima-eco,excepted_endpoints,29776
ima-eco,exceptions,21
ima-eco,hold_slack_ns,0.119723
ima-eco,max_delays_ns,71.764
ima-eco,period_ns,11.764
ima-eco,power_mw,57.593
ima-eco,setup_slack_ns,0.510447
ima-eco,synth_cells,67846
ima-eco,timed_endpoints,98536
ima-eco,wire_length_um,9.21453e+06
