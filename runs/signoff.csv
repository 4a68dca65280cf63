name,figure,value
road_matcher,bench_event_interval_cycles,194
road_matcher,bench_last_read_to_candidate_cycles,18
road_matcher,cell_area_um2,7088.39
road_matcher,core_area_um2,161176
road_matcher,die_area_um2,165636
road_matcher,excepted_endpoints,5450
road_matcher,exceptions,30
road_matcher,hold_slack_ns,0.013481
road_matcher,max_delays_ns,31
road_matcher,period_ns,1
road_matcher,power_mw,144.491
road_matcher,setup_slack_ns,0.009305
road_matcher,synth_cells,24095
road_matcher,timed_endpoints,80691
road_matcher,wire_length_um,734501
road_tile,bench_event_interval_cycles,194
road_tile,bench_last_read_to_candidate_cycles,18
road_tile,cell_area_um2,4423.56
road_tile,core_area_um2,8538.63
road_tile,die_area_um2,8823.23
road_tile,excepted_endpoints,1320
road_tile,exceptions,7
road_tile,hold_slack_ns,0.006072
road_tile,max_delays_ns,11
road_tile,period_ns,1
road_tile,power_mw,6.40942
road_tile,setup_slack_ns,0.07496
road_tile,synth_cells,26320
road_tile,timed_endpoints,35156
road_tile,wire_length_um,145769
