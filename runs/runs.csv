run,level,stage,commit,track_slots,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
tile_first_synthesis,road_tile,place,,8,29043,3609,-101,-3199,,,,stock adder map; ripple adders in hit_decode
tile_no_adder_map,road_tile,place,97b283d,8,27604,3752,124,0,2.9,0,,ADDER_MAP_FILE empty; SYNTH_ARGS -noabc; no SLVT in mapping
tile_slots_7,road_tile,place,97b283d,7,25872,3548,0,0,,,,TRACK_SLOTS 7 trial for the size rule
top_first_placement,road_matcher,place,cddc7c8,8,32044,5846,-18.1,-18.1,48.9,,,capture worst; func +5.9 ps; bist +5.9 ps
tile_first_route,road_tile,final,,7,28573,4251,110,0,5.9,0,0,unstitched trial; shift hold -43 ps; util 55.5%; signoff_trial
tile_stitched_route,road_tile,final,,7,29374,4355,84.9,0,4.8,0,0,stitched chains; signoff logic/timing/layout/decks all pass; util 54.0%
top_place_scan_enable,road_matcher,place,,7,27077,,,,,,,scan_en held out of the placer's rebuffer; RSZ-2008 before
top_global_route,road_matcher,grt,,7,39488,,-240.4,-13397,5.0,0,,unstitched; func slow; 6245 hold buffers after the tree
top_shakedown_route,road_matcher,final,,7,38609,,-204.9,-7592,-22.0,0,,unstitched shake-down; 2 h 39 min detailed route on 4 threads
top_stitched_route,road_matcher,final,dbff878,7,36488,,-74,,-176,0,,run 3; sign-off func setup and hold at SS; 7728 hold buffers at the ceiling; sign-off interrupted
tile_outline_route,road_tile,final,0da2348,7,29511,4393,-3.4,-3.4,4.0,0,0,131.76 x 65.88 um; 52.7%; +46.8 ps with the scan exceptions of func and capture; 3 slew misses
top_second_route,road_matcher,route,96df8c6,7,,,-178.4,-2825.5,10.1,0,24628,4106 hold buffers at the tree; timing is func at SS after the tree (before the scan exceptions); detailed route stopped in pass 5
tile_eco,road_tile,final,96428ba,7,29514,4393,78.1,0,4.0,0,0,make tile-eco; SIGNOFF PASS road_tile (27 checks)
top_merge_strip,road_matcher,final,cf625b9,7,35976,6093,9.3,,-38.5,0,0,run 5; merge in its strip; make top-eco after 197 route violations at the north row; signoff: setup met; hold slew port skew and IR drop open
