name,figure,value
tcr,bench_frame_cycles,3275
tcr,bench_frame_cycles_128,756
tcr,bench_frame_cycles_256,482
tcr,cell_area_um2,508353
tcr,core_area_um2,4.47708e+06
tcr,die_area_um2,4.58658e+06
tcr,excepted_endpoints,20739
tcr,exceptions,17
tcr,hold_slack_ns,0.099627
tcr,max_delays_ns,92.5
tcr,period_ns,12.5
tcr,power_mw,66.6778
tcr,setup_slack_ns,0.054146
tcr,synth_cells,49372
tcr,timed_endpoints,43178
tcr,wire_length_um,2.65984e+06
