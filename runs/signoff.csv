name,figure,value
antenna_channel,bench_latency_max_cycles,9
antenna_channel,bench_sample_rate_pct,100
antenna_channel,bench_slot_rate_pct,100
antenna_channel,cell_area_um2,436537
antenna_channel,core_area_um2,1.03904e+06
antenna_channel,die_area_um2,1.05659e+06
antenna_channel,excepted_endpoints,0
antenna_channel,exceptions,4
antenna_channel,hold_slack_ns,0.100611
antenna_channel,period_ns,7.8125
antenna_channel,power_mw,24.8714
antenna_channel,setup_slack_ns,0.948799
antenna_channel,synth_cells,21853
antenna_channel,timed_endpoints,21174
antenna_channel,wire_length_um,1.16113e+06
bsr_top,bench_latency_max_cycles,9
bsr_top,bench_sample_rate_pct,100
bsr_top,bench_slot_rate_pct,100
bsr_top,cell_area_um2,702953
bsr_top,core_area_um2,5.65197e+06
bsr_top,die_area_um2,9.47748e+06
bsr_top,excepted_endpoints,314
bsr_top,exceptions,9
bsr_top,hold_slack_ns,0.108045
bsr_top,max_delays_ns,7.8
bsr_top,period_ns,7.8125
bsr_top,power_mw,130.401
bsr_top,setup_slack_ns,0.114423
bsr_top,synth_cells,32820
bsr_top,timed_endpoints,28950
bsr_top,wire_length_um,3.48436e+06
