name,figure,value
cappadocia_rdo,bench_block_cycles,64
cappadocia_rdo,bench_max_latency_cycles,62
cappadocia_rdo,bench_mb_turnaround_cycles,477
cappadocia_rdo,cell_area_um2,1.319e+06
cappadocia_rdo,core_area_um2,4.06908e+06
cappadocia_rdo,die_area_um2,4.10011e+06
cappadocia_rdo,excepted_endpoints,1854
cappadocia_rdo,exceptions,6
cappadocia_rdo,hold_slack_ns,0.037883
cappadocia_rdo,max_delays_ns,7
cappadocia_rdo,period_ns,7
cappadocia_rdo,power_mw,133.688
cappadocia_rdo,setup_slack_ns,0.4184
cappadocia_rdo,synth_cells,69482
cappadocia_rdo,timed_endpoints,53174
cappadocia_rdo,wire_length_um,4.51276e+06
