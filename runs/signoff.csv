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
sac_eco1,cell_area_um2,12866.3
sac_eco1,core_area_um2,33450.2
sac_eco1,die_area_um2,35149.6
sac_eco1,excepted_endpoints,344
sac_eco1,exceptions,8
sac_eco1,hold_slack_ns,0.002459
sac_eco1,latency_spread_cycles,0
sac_eco1,max_delays_ns,0.891
sac_eco1,period_ns,0.891
sac_eco1,power_mw,47.6309
sac_eco1,setup_slack_ns,-0.051813
sac_eco1,synth_cells,95653
sac_eco1,timed_endpoints,34314
sac_eco1,wire_length_um,618746
