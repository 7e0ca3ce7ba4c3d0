name,figure,value
atp,bench_crossing_throughput_full_pct,97.7
atp,bench_crossing_throughput_reduced_pct,97.7
atp,bench_hit_latency_full_cycles,6
atp,bench_hit_latency_reduced_cycles,6
atp,bench_hit_throughput_full_pct,100
atp,bench_hit_throughput_reduced_pct,100
atp,cell_area_um2,8540.45
atp,core_area_um2,33369.7
atp,die_area_um2,35010.3
atp,excepted_endpoints,831
atp,exceptions,39
atp,hold_slack_ns,0.002184
atp,max_delays_ns,30.6
atp,period_ns,1
atp,power_mw,71.8824
atp,setup_slack_ns,0.01271
atp,synth_cells,52534
atp,timed_endpoints,68786
atp,wire_length_um,518140
atp_eco,bench_crossing_throughput_full_pct,97.7
atp_eco,bench_crossing_throughput_reduced_pct,97.7
atp_eco,bench_hit_latency_full_cycles,6
atp_eco,bench_hit_latency_reduced_cycles,6
atp_eco,bench_hit_throughput_full_pct,100
atp_eco,bench_hit_throughput_reduced_pct,100
atp_eco,cell_area_um2,8565.49
atp_eco,core_area_um2,33369.7
atp_eco,die_area_um2,35010.3
atp_eco,excepted_endpoints,835
atp_eco,exceptions,46
atp_eco,hold_slack_ns,0.005315
atp_eco,max_delays_ns,30.6
atp_eco,period_ns,1
atp_eco,power_mw,72.0135
atp_eco,setup_slack_ns,0.017627
atp_eco,synth_cells,53475
atp_eco,timed_endpoints,68786
atp_eco,wire_length_um,551492
