name,figure,value
atp,bench_crossing_throughput_full_pct,97.7
atp,bench_crossing_throughput_reduced_pct,97.7
atp,bench_hit_latency_full_cycles,6
atp,bench_hit_latency_reduced_cycles,6
atp,bench_hit_throughput_full_pct,100
atp,bench_hit_throughput_reduced_pct,100
atp,cell_area_um2,8562.62
atp,core_area_um2,33369.7
atp,die_area_um2,35010.3
atp,excepted_endpoints,827
atp,exceptions,46
atp,hold_slack_ns,0.005316
atp,max_delays_ns,30.6
atp,period_ns,1
atp,power_mw,72.0097
atp,setup_slack_ns,0.017625
atp,synth_cells,52839
atp,timed_endpoints,68767
atp,wire_length_um,551056
