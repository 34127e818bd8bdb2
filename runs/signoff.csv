name,figure,value
cappadocia_rdo,bench_block_cycles,64
cappadocia_rdo,bench_max_latency_cycles,62
cappadocia_rdo,bench_mb_turnaround_cycles,496
cappadocia_rdo,cell_area_um2,1.16345e+06
cappadocia_rdo,core_area_um2,3.73343e+06
cappadocia_rdo,die_area_um2,3.76316e+06
cappadocia_rdo,excepted_endpoints,2444
cappadocia_rdo,exceptions,6
cappadocia_rdo,hold_slack_ns,0.059102
cappadocia_rdo,max_delays_ns,7
cappadocia_rdo,period_ns,7
cappadocia_rdo,power_mw,65.3241
cappadocia_rdo,setup_slack_ns,0.26959
cappadocia_rdo,synth_cells,60274
cappadocia_rdo,timed_endpoints,48143
cappadocia_rdo,wire_length_um,4.21873e+06
cappadocia_rdo_eco,bench_block_cycles,64
cappadocia_rdo_eco,bench_max_latency_cycles,62
cappadocia_rdo_eco,bench_mb_turnaround_cycles,496
cappadocia_rdo_eco,cell_area_um2,1.16353e+06
cappadocia_rdo_eco,core_area_um2,3.73343e+06
cappadocia_rdo_eco,die_area_um2,3.76316e+06
cappadocia_rdo_eco,excepted_endpoints,2444
cappadocia_rdo_eco,exceptions,6
cappadocia_rdo_eco,hold_slack_ns,0.039096
cappadocia_rdo_eco,max_delays_ns,7
cappadocia_rdo_eco,period_ns,7
cappadocia_rdo_eco,power_mw,65.3236
cappadocia_rdo_eco,setup_slack_ns,0.269551
cappadocia_rdo_eco,synth_cells,60274
cappadocia_rdo_eco,timed_endpoints,48143
cappadocia_rdo_eco,wire_length_um,4.2191e+06
cappadocia_rdo_fast,bench_block_cycles,64
cappadocia_rdo_fast,bench_max_latency_cycles,62
cappadocia_rdo_fast,bench_mb_turnaround_cycles,496
cappadocia_rdo_fast,cell_area_um2,1.18538e+06
cappadocia_rdo_fast,core_area_um2,3.73343e+06
cappadocia_rdo_fast,die_area_um2,3.76316e+06
cappadocia_rdo_fast,excepted_endpoints,2444
cappadocia_rdo_fast,exceptions,6
cappadocia_rdo_fast,hold_slack_ns,0.056864
cappadocia_rdo_fast,max_delays_ns,6.25
cappadocia_rdo_fast,period_ns,6.25
cappadocia_rdo_fast,power_mw,74.1097
cappadocia_rdo_fast,setup_slack_ns,0.194411
cappadocia_rdo_fast,synth_cells,61289
cappadocia_rdo_fast,timed_endpoints,48143
cappadocia_rdo_fast,wire_length_um,4.25917e+06
cappadocia_rdo_metal,bench_block_cycles,64
cappadocia_rdo_metal,bench_max_latency_cycles,62
cappadocia_rdo_metal,bench_mb_turnaround_cycles,496
cappadocia_rdo_metal,cell_area_um2,1.16145e+06
cappadocia_rdo_metal,core_area_um2,3.73343e+06
cappadocia_rdo_metal,die_area_um2,3.76316e+06
cappadocia_rdo_metal,excepted_endpoints,2442
cappadocia_rdo_metal,exceptions,6
cappadocia_rdo_metal,hold_slack_ns,0.050239
cappadocia_rdo_metal,max_delays_ns,7
cappadocia_rdo_metal,period_ns,7
cappadocia_rdo_metal,power_mw,79.9811
cappadocia_rdo_metal,setup_slack_ns,0.478033
cappadocia_rdo_metal,synth_cells,57909
cappadocia_rdo_metal,timed_endpoints,47994
cappadocia_rdo_metal,wire_length_um,4.06378e+06
