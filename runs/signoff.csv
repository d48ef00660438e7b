name,figure,value
tcr,bench_frame_cycles,3273
tcr,bench_frame_cycles_128,754
tcr,bench_frame_cycles_256,480
tcr,cell_area_um2,484679
tcr,core_area_um2,4.47708e+06
tcr,die_area_um2,4.58658e+06
tcr,excepted_endpoints,19213
tcr,exceptions,17
tcr,hold_slack_ns,0.105965
tcr,max_delays_ns,92.5
tcr,period_ns,12.5
tcr,power_mw,64.6138
tcr,setup_slack_ns,0.081298
tcr,synth_cells,46982
tcr,timed_endpoints,40738
tcr,wire_length_um,2.56617e+06
