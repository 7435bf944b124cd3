name,figure,value
cliffside,bench_cycles_per_shot,14.826
cliffside,bench_idle_end_ns,23666.1
cliffside,bench_idle_start_ns,19666.1
cliffside,bench_lanes,6
cliffside,bench_neighbors_per_shot,27.196
cliffside,bench_window_end_ns,117176
cliffside,bench_window_start_ns,51956.6
cliffside,cell_area_um2,20476.6
cliffside,core_area_um2,62052.5
cliffside,die_area_um2,64264
cliffside,excepted_endpoints,12758
cliffside,exceptions,20
cliffside,hold_slack_ns,0.00836
cliffside,lane_cycles_per_term,1.09031
cliffside,max_delays_ns,11
cliffside,period_ns,1
cliffside,power_mw,192.5
cliffside,setup_slack_ns,0.033778
cliffside,synth_cells,110022
cliffside,timed_endpoints,116541
cliffside,wire_length_um,1.00483e+06
cliffside_eco1,bench_cycles_per_shot,13.197
cliffside_eco1,bench_idle_end_ns,23666.1
cliffside_eco1,bench_idle_start_ns,19666.1
cliffside_eco1,bench_lanes,6
cliffside_eco1,bench_neighbors_per_shot,26.027
cliffside_eco1,bench_window_end_ns,70759.6
cliffside_eco1,bench_window_start_ns,37780.6
cliffside_eco1,cell_area_um2,20342.2
cliffside_eco1,core_area_um2,62052.5
cliffside_eco1,die_area_um2,64264
cliffside_eco1,excepted_endpoints,12724
cliffside_eco1,exceptions,20
cliffside_eco1,hold_slack_ns,0.009003
cliffside_eco1,lane_cycles_per_term,1.0141
cliffside_eco1,max_delays_ns,11
cliffside_eco1,period_ns,1
cliffside_eco1,power_mw,195.299
cliffside_eco1,setup_slack_ns,0.029238
cliffside_eco1,synth_cells,110123
cliffside_eco1,timed_endpoints,114588
cliffside_eco1,wire_length_um,1.0159e+06
