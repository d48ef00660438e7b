name,figure,value
tcr,bench_frame_cycles,3275
tcr,bench_frame_cycles_128,756
tcr,bench_frame_cycles_256,482
tcr,cell_area_um2,512034
tcr,core_area_um2,4.47708e+06
tcr,die_area_um2,4.58658e+06
tcr,excepted_endpoints,20751
tcr,exceptions,17
tcr,hold_slack_ns,0.109999
tcr,max_delays_ns,92.5
tcr,period_ns,12.5
tcr,power_mw,66.7369
tcr,setup_slack_ns,0.039468
tcr,synth_cells,49657
tcr,timed_endpoints,43152
tcr,wire_length_um,2.6733e+06
