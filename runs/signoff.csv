name,figure,value
road_tile,bench_event_interval_cycles,194
road_tile,bench_last_read_to_candidate_cycles,18
road_tile,cell_area_um2,4392.52
road_tile,core_area_um2,8398.08
road_tile,die_area_um2,8680.35
road_tile,excepted_endpoints,1304
road_tile,exceptions,6
road_tile,hold_slack_ns,0.004009
road_tile,max_delays_ns,1
road_tile,period_ns,1
road_tile,power_mw,6.66529
road_tile,setup_slack_ns,-0.00336
road_tile,synth_cells,26320
road_tile,timed_endpoints,30174
road_tile,wire_length_um,145543
