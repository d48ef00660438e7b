name,figure,value
tcr,bench_frame_cycles,3273
tcr,bench_frame_cycles_128,754
tcr,bench_frame_cycles_256,480
tcr,cell_area_um2,478046
tcr,core_area_um2,4.47708e+06
tcr,die_area_um2,4.58658e+06
tcr,excepted_endpoints,16979
tcr,exceptions,17
tcr,hold_slack_ns,0.111277
tcr,max_delays_ns,92.5
tcr,period_ns,12.5
tcr,power_mw,62.006
tcr,setup_slack_ns,0.390108
tcr,synth_cells,46982
tcr,timed_endpoints,37521
tcr,wire_length_um,2.55313e+06
