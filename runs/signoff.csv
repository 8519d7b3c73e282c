name,figure,value
sac,bench_event_interval_cycles,280
sac,bench_latency_cycles,299
sac,bench_stream_end_ns,25553.9
sac,bench_stream_start_ns,19544.1
sac,cell_area_um2,12725.7
sac,core_area_um2,33450.2
sac,die_area_um2,35149.6
sac,excepted_endpoints,344
sac,exceptions,8
sac,hold_slack_ns,0.004398
sac,latency_spread_cycles,0
sac,max_delays_ns,0.891
sac,period_ns,0.891
sac,power_mw,47.196
sac,setup_slack_ns,0.005761
sac,synth_cells,95663
sac,timed_endpoints,33802
sac,wire_length_um,569231
sac_eco1,bench_event_interval_cycles,280
sac_eco1,bench_latency_cycles,299
sac_eco1,bench_stream_end_ns,25833.7
sac_eco1,bench_stream_start_ns,19823.9
sac_eco1,synth_cells,95653
