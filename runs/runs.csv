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
tile_outline_242_rows,road_tile,final,474fed3,7,29514,4393,66.6,0,6.1,0,0,run 6 tile at 132.84 x 66.42 um; 51.8% utilization; sign-off 28 checks pass and exceptions failed on the scan_in bound into ring_clk (fixed in 73b7f0f)
top_tree_trials,road_matcher,cts,cf625b9,7,,,,,,,,tree step alone on run 5's placement: lockups on the root clock and gate copies cut the builder's delay buffers 239 to 128; the tile balance left clk +5.7 ps and ring_clk -8.2 ps
top_run6_place_margins,road_matcher,place,f575ef3,7,,,,,,,,stopped: DPL-0036 on 23 buffers after slew and capacitance margins of 10% at the resize step (1631 buffers)
top_run6_place_macros,road_matcher,place,afb731c,7,,,,,,,,stopped: DPL-0036 on 13 repair buffers standing on the tiles
top_run6_fenced_dp,road_matcher,grt,d212715,7,,,-189.4,-55476,10.0,1504,,tree step 3990 hold buffers (1739 endpoints); global route still overflowing at iteration 20 at the merge strip's ends where legalization had moved 6140 cells; stopped
top_run6_routed,road_matcher,final,3f0277d,7,35703,,15.7,0,-26.6,0,0,run 6 without its ECO: routed in 39 min with 0 violations; signoff hold -26.6 FF -12.2 SS; slew 22 pins; port skew 62 ps; IR 1.26/1.68% against 1.8%; ECO stopped on DRT-1231 then killed out of memory
top_run7_routed,road_matcher,final,47269a4,7,,,,,,0,0,run 7 from run 6's placement: trunk feeds beside the axis and the pin strip ranked by predicted arrival; tree step 957 hold buffers and global route 343; routed clean in 38.5 min; west tiles' clk pins 24 to 33 ps after the east ones (run 6: 37); candidate output registers 56 to 64 ps after the mean (scratch report); the trunk's spacing rule was dropped by the tree builder
top_run7_eco_held_1,road_matcher,eco,,7,,,,,,,4,scripts before 949a53c; ECO with untouched nets held as special boxes: 35831 held and 1090 routed; stood at 4 M2 violations from pass 6 and was stopped at pass 31
top_run7_eco_held_2,road_matcher,eco,,7,,,,,,,,scripts before 949a53c; held route with the held nets' pins connected crashed in the router's access-point write-back (double free in dbITerm::setAccessPoint); the same on the tile in a 5 min test (SIGSEGV)
top_run7_eco_held_3,road_matcher,eco,,7,,,,,,,5,scripts before 949a53c; held nets' pins off during the route: first route 5 violations after 20 passes in 24 min; the second route on the 10 freed nets stopped on DRT-0218; result not usable (10 nets unrouted)
top_run7_eco_held_4,road_matcher,eco,949a53c,7,,,,,,,5,as try 3 with one load of each freed net reconnected for global route: DRT-0218 again; cause not found
eco_sessions_tile_test,road_tile,eco,cd23bac,7,,,,,,,0,scratch test of the top's route sessions on run 6's routed tile: 95 nets freed with 29332 held; session 1 left 4 violations on 2 nets after 20 passes; sessions 2 and 3 freed the named nets (2 held before) and ended with 1 and 0 violations; no DRT-0218 (the same nets routed a second time in one session stopped on it); eco_finish setup +66.6 ps hold +6.1 ps
tile_crossing_uncertainty_100,road_tile,cts,0fdb891,7,,,,,,,,stopped in detailed route: 100 ps more hold uncertainty on every clk to ring_clk crossing (shift and flow modes) took the tree step's hold buffers from 2462 to 5416 (+9.3% cell area against +4.2%); replaced by uncertainty on the synchronizers' first stages only (8c20c7c)
top_run8_routed,road_matcher,final,cd23bac,7,,,,,,0,0,run 8 from run 7's placement on run 6's tile: banks at the mean (tree step within 30 ps; routed -41.5 to +1.7 ps); trunk spacing rule on 23 nets (west tiles still 22 to 30 ps after the east); tree step 34.7 min; 957 hold buffers at the tree and 391 at global route; 0 overflow; routed clean in 40.7 min; ring_clk tiles 24.6 to 52.5 ps before the top's ring registers
top_run8_eco,road_matcher,eco,cd23bac,7,,,2.7,,-51.3,,0,"route sessions: 8106 nets freed (8094 neighbours); session 1 35 violations on 22 nets; session 2 (by hand; the recipe ran one) 0; signoff slack clocks electrical: setup met, clocks pass, hold -51.3 ps SS behind a leaf moved onto a BUFx6f long-wire net and 82 misses at FF, 7 slew pins at 0.338 ns"
tile_run9,road_tile,final,8c20c7c,7,,,62.5,0,7.3,0,0,tile rebuilt from synthesis on the current scripts with 80 ps hold uncertainty at the synchronizers' first stages: 2470 hold buffers at the tree (run 6: 2462) and 328 at global route; routed clean in 40.0 min; ECO changed nothing (setup +62.5 ps SS hold +7.3 ps FF); SIGNOFF PASS road_tile 29 checks; make tile-clock fails: a port register at -35.4 ps from the mean at SS (limit 30)
top_run9_grt,road_matcher,grt,f879658,7,,,-152.7,,,0,,"run 9 from synthesis on run 9's tile: balance with the routed bias (clk 1 stage, ring_clk 2); 4489 hold buffers at the tree (run 8: 957) and 380 at global route; one setup miss -152.7 ps at a binner scan input behind a lockup latch on a leaf 237 ps late (ten long-wire buffers); 0 overflow"
top_run9_eco,road_matcher,eco,b96a5ef,7,,,16.0,,-1.5,,787,"ECO by route sessions: 3210 cells added; 19945 nets freed; sessions 1 to 3 left 27 then 6 then 0 violations; signoff: setup met, hold -1.5 ps FF (1 endpoint), clocks and electrical met, IR 1.03/1.49%, power 142.1 mW; routing 787 and drc 728 corner-spacing markers between routed and held nets"
top_run9_eco_last,road_matcher,eco,4e7e361,7,,,16.8,,,,,"make top-eco-last by hand on the ECO's result: 6 hold buffers, one route session clean; signoff slack clocks electrical: met in every mode and corner"
eco_check_run9,road_matcher,eco,933e60f,7,,,,,,,695,"the router's checker over run 9's ECO result: 1236 markers, 541 at its tile edges, 695 corner spacing elsewhere on 1238 nets; those nets in one more held route session (two sessions) left 391 corner-spacing markers: stopped"
eco_repair_run9,road_matcher,eco,933e60f,7,,,,,,,0,"repair session with nothing held on run 9's ECO result (runs/top_run9b.rst): stopped once on DRT-1231 (a held route session took the cell's 32 nets), then 8 violations to 0 in one repair step; 763 of 40286 nets rewired; checker: none away from its tile edges; signoff --only routing: no violation"
tile_run10,road_tile,final,e498b58,7,29929,4419.9,71.1,0,7.2,0,0,tile from a clean clone with 124 ps hold uncertainty at the synchronizers' first stages and 56 port-register clock buffers: 2650 hold buffers at the tree and 384 at global route; routed clean in 38.0 min; ECO changed nothing; SIGNOFF PASS road_tile 29 checks; make tile-clock passes (port registers -22.6 ps SS)
top_run9b_eco,road_matcher,eco,075947e,7,39189,6645.7,20.9,0,-1.6,,0,"run 9's routed tile and top through this revision's ECO: ring_clk's two trunk stages off; 3209 cells added; 9 sessions (3 held routes; 2 repairs stopped on DRT-1231 and their cells' nets routed held; 1 repair clean; the checker clean); 1 h 55 min; signoff: 29 passed, failed only slack (hold -1.6 ps FF, 2 endpoints); routing and drc pass; make top-clock fails ring_clk at FF (+58.4 ps); make top-flat hold -2.9 ps FF"
top_run10_routed,road_matcher,route,20673b5,7,,,6.8,,-13.0,0,0,"run 10's top from a clean clone on run 10's tile: balance without bias (1 stage on clk and on ring_clk); 4722 hold buffers at the tree and 348 at global route; 0 overflow; setup -6.6 ps at global route; routed clean in 41.7 min; before the ECO setup +6.8 ps SS, hold -11.1 SS and -13.0 FF; the ECO's trunk balance kept both stages (ring_clk tiles at worst +46.1 ps)"
tile_run11,road_tile,final,154fb57,7,,4419.9,70.1,0,6.1,0,0,make signoff from a clean clone on another machine: same scripts as run 10; routed clean in 51.0 min; SIGNOFF PASS road_tile 29 checks; make tile-clock passes (port registers -22.5 ps SS)
top_run11_routed,road_matcher,route,154fb57,7,,,-5.9,,-23.7,0,0,"make signoff from a clean clone: 4047 hold buffers at the tree and 303 at global route (hold +10 ps there); 0 overflow; routed clean in 53.7 min; before the ECO setup -5.9 ps SS, hold -15.1 SS and -23.7 FF: global route's estimate puts the register clocks 38 ps (FF) to 59 ps (SS) late on average with 36 to 56 ps of spread (runs/top_run11.rst)"
top_run11_eco,road_matcher,eco,154fb57,7,,,-4.4,,-34.2,,0,ECO on run 11's routed top: trunk stages kept; 3 register-tree cells moved (leaves +182.4/-34.3/+168.3 ps from the mean); 2795 cells added; repair read setup +19.1 SS and hold +12.1 FF; 19021 nets routed in 4 sessions (route clean; checker clean); after extraction setup -4.4 hold -34.2 slew 1: the worst are u_reader/bc_hit scan inputs on the moved leaves (clocks moved 20 ps further apart than estimated); last ECO not finished
tile_run11_release,road_tile,final,5991e62,7,,4419.9,70.1,0,6.1,0,0,signoff run --release on run 11's tile (its databases built at 154fb57): SIGNOFF PASS road_tile 29 checks with the release bars; record within 2%; IR drop 0.31% VDD; 6.58 mW
top_run11d_eco,road_matcher,eco,bcaa79a,7,,,1.0,,-22.2,,0,ECO again on run 11's routed top: verdict reads the SDC after the extraction; the unclocked copy of a binner clock gate joined to its neighbours' leaf; 2798 cells added; 19038 nets routed in 8 sessions (2 repairs stopped on DRT-1231); 3 h 27 min beside other runs; after extraction setup +1.0 SS hold -9.3 SS/-22.2 FF (first reading -29.7 before the SDC was read again); slew 1 (place14533)
top_run11d_last,road_matcher,eco_last,bcaa79a,7,,,21.3,,9.6,,0,"last ECO on the ECO's result: 40 cells added and 2 resized (place14533 BUFx2 to BUFx3 for slew, 321.9 to 212.6 ps); 480 nets routed in 3 sessions, clean; after extraction setup +21.3 SS, hold +9.6 SS/+11.6 FF, no slew miss; eco_status all PASS"
top_run11_signoff,road_matcher,signoff,7da2085,7,38750,6627.7,21.3,0,9.6,,0,signoff run on run 11's top after its last ECO: SIGNOFF FAIL only on record (excepted_endpoints 5409 against run 9b's recorded 5402; no tolerance); 30 checks pass (IR 1.75% VSS; 142.1 mW; DRC 336 of 1680 windows; routing 0); make signoff's own run at 5991e62 stopped after failing on a stale slack pending row and a missing crossing entry; top-clock top-flat final-sims scan-in-proof handoff pass
top_run11_record,road_matcher,signoff,7da2085,7,38750,6627.7,21.3,0,9.6,,0,"signoff run --record on run 11's top after its last ECO: SIGNOFF PASS road_matcher: 30 passed; not applicable: antenna, rebuilt, faults, record; run 11's figures written to runs/signoff.csv"
top_run12_signoff,road_matcher,signoff,cae3238,7,38750,6627.7,21.3,0,9.6,,0,make signoff in run 11's clone on its databases (every build step current by its stamps): SIGNOFF PASS road_tile 29 checks and SIGNOFF PASS road_matcher 31 checks; top-sources top-clock top-flat final-sims scan-in-proof handoff figures all exit 0 (runs/release_1_0.rst)
tile_run12_release,road_tile,signoff,cae3238,7,,4419.9,70.1,0,6.1,0,0,signoff run --release on run 11's tile: SIGNOFF PASS road_tile 29 checks
top_run12_release,road_matcher,signoff,cae3238,7,38750,6627.7,21.3,0,9.6,,0,signoff run --release on run 11's top: SIGNOFF PASS road_matcher 31 checks; a first attempt beside the top's other sign-off run was stopped by the out-of-memory killer
top_run13_grt,road_matcher,grt,072fc59,7,,,0.8,0,-52.6,0,,"run 11's placed top through the tree step and global route with each clock gate at a point of its own: 577 of 577 gate sinks clocked (run 11: 576); every CLK pin on a net after the tree and after the repairs; 4047 hold buffers at the tree and 304 at global route (run 11: 4047 and 303); 0 overflow; mode timing at global route as run 11's (func FF hold -52.6 against -49.7 ps on the ring input registers that the ECO's port step moves); not routed"
top_run13_signoff,road_matcher,signoff,40756ff,7,38833,6632.9,18.4,0,11.4,,0,"make signoff in run 13's clone (started at 2b752e1, resumed at 40756ff; the build folder began from run 11's tile and placed top): route, ECO (2853 cells, 19494 nets routed), last ECO (41 cells, 406 nets), SIGNOFF PASS road_tile 29 checks and SIGNOFF PASS road_matcher 31 checks; hold +15.5 ps SS, +11.4 ps FF; IR 1.74% VSS; top-sources top-clock top-flat final-sims scan-in-proof handoff figures all exit 0; no --release run (runs/top_run13_signoff.rst)"
tile_run14,road_tile,signoff,40756ff,7,,4420,72.3,0,5.6,0,0,"make signoff in a fresh clone with an empty build folder: the tile from synthesis (its first detailed route killed for memory beside run 13's ECO and made again); SIGNOFF PASS road_tile 29 checks, and signoff run --release SIGNOFF PASS road_tile 29 checks; IR 0.31% VDD, 6.58 mW (runs/run14_from_scratch.rst)"
top_run14_route,road_matcher,route,40756ff,7,,,-6.2,,-19.2,0,0,"make signoff in a fresh clone with an empty build folder, the top on run 14's tile: 583 gates all clocked, 107 trim buffers, 3004 hold buffers at the tree, 345 hold endpoints at global route, 0 overflow; detailed route 0 violations, 715887 um (its first try killed for memory beside run 13's sign-off); routed hold -19.2 ps SS and -11.2 ps FF, slew 17 before the ECO; ECO, last ECO and sign-off not yet run (runs/run14_from_scratch.rst)"
top_run14_eco,road_matcher,eco,40756ff,7,,,11.8,0,-2.0,,0,"run 14's top after the ECO (2669 cells, 18142 nets; setup +11.55 ps, hold -6.38 ps FF) and the last ECO (27 hold endpoints, RSZ-0064): setup +11.81 ps SS, hold +16.31 ps SS and -1.98 ps FF on u_core_reset.u_sync.q SI (scan path between the reset synchronizer's stages); route clean; sign-off not yet run (runs/run14_from_scratch.rst)"
tile_run15,road_tile,signoff,db2ea43,7,,4420,69.7,0,6.9,0,0,"tile built at 19b03e6 (inputs as at every later commit; shift leaves scan_en free): signoff run --record at db2ea43 SIGNOFF PASS road_tile 28 checks (record written); scan_en timed at 4990 SE pins in shift, setup +8268 ps SS, hold +22.7 ps FF; timed endpoints 35156, exceptions 7; 6.73 mW and signoff run --release SIGNOFF PASS road_tile 29 checks (runs/run15_repairs.rst)"
top_run15_route,road_matcher,route,4048626,7,,,-60.5,,-10.3,0,0,"repaired RTL (24387 own cells at synthesis), top built again from synthesis at 4048626 on run 15's tile: placed func +4.1 ps SS (ideal clocks); 4554 hold buffers at the tree step, 473 at global route (430 endpoints), 0 overflow, GRT func -95.1 ps SS on scan_lockup_4_5 to a binner SI pin (latch on the bc_hit leaf); detailed route 0 violations, 720755 um; routed (ECO's first reading) setup -60.46 ps SS, hold -0.23 ps SS and -10.34 ps FF, slew 7; ECO, last ECO and sign-off not yet run (runs/run15_repairs.rst)"
tile_run16,road_tile,signoff,53318dd,7,,4420,72.3,0,5.6,0,0,"make signoff from an empty build folder (tile on 8 threads, 14:14 to 15:02): SIGNOFF PASS road_tile 29 checks in make signoff against the recorded figures; ECO found nothing to mend; 6.734 mW (runs/run16_signoff.rst)"
top_run16,road_matcher,signoff,55c1757,7,,6885.5,3.4,0,1.5,0,0,"top from an empty folder on 14 threads (route 23 min, 720657 um, 0 violations); ECO's first try failed its clock-pin slew at TT (a clock split by count, fixed at 55c1757) and ran again; last ECO setup +3.2 ps SS, hold +1.5 ps SS, +8.4 ps FF; signoff run --record SIGNOFF FAIL road_matcher 27 passed: port skew 57.2 ps SS, IR VSS 2.03%, a stale crossing entry (taken out); top-clock (ring_clk +56.0 ps FF) and top-flat (hold -4.5 ps SS, -27.8 ps FF shift) fail; final-sims, scan-in-proof, handoff pass (runs/run16_signoff.rst)"
top_run16_trials,road_matcher,signoff,55c1757,7,,,,,,,,"sessions on run 16's top: bumps midway between the rails' M9 straps give VSS 1.72% (sign-off ir, was 2.03%); the ECO's port-skew step measured as sign-off does reproduces 837.9 ps and -56.9 ps; sizing the first kept ring_clk trunk stage predicts +48.2 ps (was +56.6); last ECO's hold estimate 0.76 to 1.28 times extraction (runs/run16_trials.rst)"
tile_run17,road_tile,signoff,9a180a9,7,,4420,72.3,0,5.6,0,0,"run 16's tile database reused by its content stamps in make signoff at c586b5b; signoff run --release at 9a180a9: SIGNOFF PASS road_tile 29 checks, IR 0.32%, 6.73 mW (runs/run17_signoff.rst)"
top_run17,road_matcher,signoff,9a180a9,7,,6827.4,-0.57,-0.57,9.2,0,0,"present RTL (24095 own cells at synthesis) from synthesis at c586b5b: 2642 hold buffers at the tree step, 303 at global route, 0 overflow, route 0 violations 716944 um; ECO setup +2.72 ps SS, hold +12.0 SS/+9.2 FF in the flow's SDC; signoff run: SIGNOFF FAIL road_matcher 27 passed, setup -0.57 ps SS (hit_keep[2]), IR VDD 1.92%, record, stale port-skew row (port skew 41.2 ps passes); top-clock ring_clk +59.8 ps FF; top-flat, final-sims, scan-in-proof, handoff pass; last ECO started, not routed when recorded (runs/run17_signoff.rst)"
top_run17_last,road_matcher,eco,c975dfe,7,,,9.3,0,13.5,0,0,"last ECO on run 17's ECO result (hold margin 25 ps, setup 10 ps): 3583 cells added, 26869 nets rerouted, route clean; signoff --only slack,clocks,electrical,routing,ir: setup +9.3 ps SS, hold +18.1 SS/+13.5 FF, port skew 45.9 ps, IR VDD 1.92% (open), VSS 1.69%; top-flat passes; top-clock ring_clk +59.7 ps FF; DRC, LVS, bench, --record not run on it (runs/run17_signoff.rst)"
tile_run18,road_tile,signoff,d518825,7,,4420,72.3,0,5.6,0,0,"run 17's tile database reused by its content stamps; signoff run -j 3 --record with the bench of the position-record repair: SIGNOFF PASS road_tile 28 checks; power 6.36 mW in the workload (was 6.73 mW, bench bring-up now pulses bist_mode) (runs/run18_signoff.rst)"
top_run18,road_matcher,eco,733135e,7,,,6.66,0,-2.35,0,0,"RTL of 976fd2c (24149 own cells at synthesis), bank grid halo 1.0 um, branch-buffer clock balance: tree step 4289 hold buffers, global route 692, 0 overflow, route 0 violations 718984 um; ECO at 10 threads (a 14-thread ECO route was killed past 46 GB): 3277 cells added, 19448 nets rerouted, clean in 5 sessions; setup +6.66 ps SS, hold +25.5 SS/-2.35 FF in the flow's SDC (runs/run18_signoff.rst)"
top_run18_last,road_matcher,eco,c455c32,7,,,-8.1,-20.0,17.1,0,792,"last ECO: hold repair to +18.47 ps FF took setup to +0.44 ps SS (no setup margin on repair_timing -hold); 4066 cells added, 24672 nets rerouted; net30376 kept one M3 spacing violation to a VDD strap through 14 route sessions; finish setup -8.23 ps SS, 7 slew pins, make top-eco-last fails; signoff --only: setup -8.1 ps SS (hit_valid to u_hit_input.events_open[1]), routing 791 corner-spacing plus 1 spacing violation, ir VDD 0.96% VSS 1.02% (passes), clocks pass; top-clock passes (runs/run18_signoff.rst)"
tile_run19,road_tile,signoff,cabec2a,7,29939,4424,75.0,0,6.1,0,0,"tile rebuilt from an empty build folder at 7ed06af (synchronizer first stages given setup uncertainty), 8 threads; layout parts from run 16's at global placement; ECO changed nothing and, from cabec2a, routes only rerouted nets; signoff run -j 8 --record: SIGNOFF PASS road_tile 28 checks, 6.41 mW, IR 0.31% (runs/run19_tile.rst)"
