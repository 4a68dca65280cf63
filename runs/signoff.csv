name,figure,value
road_tile,bench_event_interval_cycles,194
road_tile,bench_last_read_to_candidate_cycles,18
road_tile,cell_area_um2,4355.41
road_tile,core_area_um2,8120.48
road_tile,die_area_um2,8398.08
road_tile,excepted_endpoints,1312
road_tile,exceptions,6
road_tile,hold_slack_ns,0.00478
road_tile,max_delays_ns,1
road_tile,period_ns,1
road_tile,power_mw,6.55866
road_tile,setup_slack_ns,0.084852
road_tile,synth_cells,25971
road_tile,timed_endpoints,30174
road_tile,wire_length_um,143151
