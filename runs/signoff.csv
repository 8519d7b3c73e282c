name,figure,value
sac,bench_event_interval_cycles,280
sac,bench_latency_cycles,299
sac,bench_stream_end_ns,25553.9
sac,bench_stream_start_ns,19544.1
sac,cell_area_um2,15257.7
sac,core_area_um2,40646.7
sac,die_area_um2,42512.9
sac,excepted_endpoints,360
sac,exceptions,8
sac,hold_slack_ns,0.000632
sac,latency_spread_cycles,0
sac,max_delays_ns,0.891
sac,period_ns,0.891
sac,power_mw,48.1164
sac,setup_slack_ns,0.009525
sac,synth_cells,119793
sac,timed_endpoints,34120
sac,wire_length_um,632239
