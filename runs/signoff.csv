name,figure,value
antenna_channel,bench_latency_max_cycles,9
antenna_channel,bench_sample_rate_pct,100
antenna_channel,bench_slot_rate_pct,100
antenna_channel,cell_area_um2,476211
antenna_channel,core_area_um2,1.10117e+06
antenna_channel,die_area_um2,1.1193e+06
antenna_channel,excepted_endpoints,0
antenna_channel,exceptions,4
antenna_channel,hold_slack_ns,0.087922
antenna_channel,period_ns,7.8125
antenna_channel,power_mw,26.1745
antenna_channel,setup_slack_ns,0.705255
antenna_channel,synth_cells,23566
antenna_channel,timed_endpoints,23108
antenna_channel,wire_length_um,1.27812e+06
bsr_top,bench_latency_max_cycles,9
bsr_top,bench_sample_rate_pct,100
bsr_top,bench_slot_rate_pct,100
bsr_top,cell_area_um2,708823
bsr_top,core_area_um2,5.92919e+06
bsr_top,die_area_um2,9.80739e+06
bsr_top,excepted_endpoints,314
bsr_top,exceptions,9
bsr_top,hold_slack_ns,0.039793
bsr_top,max_delays_ns,7.8
bsr_top,period_ns,7.8125
bsr_top,power_mw,134.287
bsr_top,setup_slack_ns,0.77611
bsr_top,synth_cells,33284
bsr_top,timed_endpoints,29099
bsr_top,wire_length_um,3.66869e+06
