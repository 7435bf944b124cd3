name,figure,value
cliffside,bench_cycles_per_shot,13.197
cliffside,bench_idle_end_ns,23666.1
cliffside,bench_idle_start_ns,19666.1
cliffside,bench_lanes,6
cliffside,bench_neighbors_per_shot,26.027
cliffside,bench_window_end_ns,70759.6
cliffside,bench_window_start_ns,37780.6
cliffside,cell_area_um2,20309.6
cliffside,core_area_um2,62052.5
cliffside,die_area_um2,64264
cliffside,excepted_endpoints,12654
cliffside,exceptions,20
cliffside,hold_slack_ns,0.008969
cliffside,lane_cycles_per_term,1.0141
cliffside,max_delays_ns,11
cliffside,period_ns,1
cliffside,power_mw,195.232
cliffside,setup_slack_ns,0.028842
cliffside,synth_cells,109662
cliffside,timed_endpoints,114451
cliffside,wire_length_um,1.00801e+06
