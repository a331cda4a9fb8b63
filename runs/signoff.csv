name,figure,value
sort_lane,bench_cycles,655
sort_lane,bench_lockstep_levels_per_cycle,2.926
sort_lane,bench_rebuild_levels_per_cycle,3.127
sort_lane,cell_area_um2,2869.26
sort_lane,core_area_um2,5111.68
sort_lane,die_area_um2,5425.2
sort_lane,excepted_endpoints,0
sort_lane,exceptions,2
sort_lane,hold_slack_ns,0.015008
sort_lane,period_ns,1
sort_lane,power_mw,11.7726
sort_lane,setup_slack_ns,0.049133
sort_lane,synth_cells,17893
sort_lane,timed_endpoints,14140
sort_lane,wire_length_um,119579
