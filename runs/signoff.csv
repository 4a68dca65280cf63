name,figure,value
road_tile,bench_event_interval_cycles,194
road_tile,bench_last_read_to_candidate_cycles,18
road_tile,cell_area_um2,4392.98
road_tile,core_area_um2,8398.08
road_tile,die_area_um2,8680.35
road_tile,excepted_endpoints,1320
road_tile,exceptions,9
road_tile,hold_slack_ns,0.004018
road_tile,max_delays_ns,11
road_tile,period_ns,1
road_tile,power_mw,6.66536
road_tile,setup_slack_ns,0.078106
road_tile,synth_cells,26320
road_tile,timed_endpoints,30160
road_tile,wire_length_um,145550
