name,figure,value
cliffside,bench_cycles_per_shot,13.197
cliffside,bench_idle_end_ns,23646.1
cliffside,bench_idle_start_ns,19646.1
cliffside,bench_lanes,6
cliffside,bench_neighbors_per_shot,26.027
cliffside,bench_window_end_ns,70739.6
cliffside,bench_window_start_ns,37760.6
cliffside,cell_area_um2,20298.6
cliffside,core_area_um2,62052.5
cliffside,die_area_um2,64264
cliffside,excepted_endpoints,12642
cliffside,exceptions,20
cliffside,hold_slack_ns,0.004321
cliffside,lane_cycles_per_term,1.0141
cliffside,max_delays_ns,11
cliffside,period_ns,1
cliffside,power_mw,196.766
cliffside,setup_slack_ns,0.054028
cliffside,synth_cells,111056
cliffside,timed_endpoints,114422
cliffside,wire_length_um,993574
