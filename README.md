# Road matcher

The road matcher is the tracker-muon matching block of a level-1 trigger ASIC. It
takes the drift-tube hits of one barrel wheel and the tracker tracks of the same
events, and for every track counts the muon-station layers that have a hit inside
the track's phi and time window. A new event arrives every 200 cycles at 1.0 GHz
with up to 768 hits and 56 tracks (seven track slots in each of eight tiles), and
the best 16 candidates leave on a 64-bit stream. The design is SystemVerilog, built
in ASAP7 at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts, as
eight copies of one hardened tile (`road_tile`) and a top (`road_matcher`) with
twelve SRAMs.

![Routed top of run 9 after its ECO (flow/road_matcher/picture.py on the final DEF): twelve banks west, the merge in its strip, eight tiles in two rows about the spine](doc/images/road_matcher_routed_run9.png)

The design is **not signed off**. The tile of this revision (run 9, rebuilt
from synthesis at commit 8c20c7c) passes the whole of `signoff` (SIGNOFF PASS
road_tile, 29 checks). The top of run 9 ([runs/top_run9.rst](runs/top_run9.rst))
is routed to GDS and through its ECO. Its whole `signoff` run passes 24
checks, setup in every mode among them, and fails on one hold path 1.5 ps
short at FF, on corner-spacing faults that the ECO's held route leaves
between new wires and held ones (787 in the routing check, 728 DRC markers
in the windows run), and on stale rows of its pending and crossing lists.
After `make top-eco-last` (six hold buffers) sign-off's slack, clocks and
electrical checks meet in every mode and corner. The project's own clock
report fails on `ring_clk` at the tiles, flat timing on a few paths by 0.4
to 19.6 ps, and the tile's clock report on one register. Every open item
stands in [signoff/pending](signoff/pending) with its figure.

The RTL is frozen at commit ac5904f (see the specification, RTL freeze).

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/), and every sign-off miss stands in [signoff/pending](signoff/pending)
with its figure. "tile run" is the whole `signoff run signoff/road_tile.toml
--record` on run 6's routed tile after `make tile-eco`, at commit 5f320b8
(SIGNOFF PASS road_tile, 28 checks; report in build/signoff/road_tile,
recorded in [runs/signoff.csv](runs/signoff.csv)). Run 9's rebuilt tile
passes the same 29 checks without `--record` (setup +62.5 ps, hold +7.3 ps,
6.58 mW; runs/top_run9.rst).

| target | specification | measured | run |
|---|---|---|---|
| event interval, full occupancy | at most 200 cycles | 194 cycles | tile run, bench `test=workload` |
| latency, last hit read to first candidate | at most 24 cycles | 18 cycles; the RTL asserts the bound in every run | tile run, bench, `latency_bound` assertion |
| tile setup at 1.0 GHz, every mode, SS | no negative slack | +66.6 ps | tile run, `signoff` slack |
| tile hold, every mode and corner | no negative slack | +6.1 ps (FF) | tile run |
| tile slew, capacitance | Liberty and SDC limits | met at every pin after the ECO (worst slew 0.32 ns before it) | tile run, `signoff` electrical; [runs/tile_eco.rst](runs/tile_eco.rst) |
| tile cells | plan 26,000, ceiling 52,000 | 26,320 synthesized, 29,514 routed | tile run |
| tile outline | 2:1 at 52%, die 8,630 to 8,970 um2 | 132.84 x 66.42 um die (8,823 um2), 51.8% routed | tile run, `signoff` goals; `make tile-figures` |
| tile clock | port registers near the mean | 312 ps insertion, 60 ps skew, port registers +16 ps (SS) | tile run, `make tile-clock` |
| tile IR drop, power | 0.6% | 0.32%, 6.63 mW in the workload | tile run, `signoff` ir and power |
| tile DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | tile run |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (tile control 95%) | tile run; CI on cf85857 |
| coverage | 90% of lines and branches | tile 100% and 100% | tile run; CI on cf85857 |
| RTL bench | every run passes, under 40 s | all 12 runs pass at both levels (17 items at the top, 16 at the tile); 29.3 s of simulation in the tile run | tile run; CI on cf85857 |
| top setup at 1.0 GHz, SS | no negative slack | +18.2 ps (every mode) | run 9 after its ECO, `signoff` slack |
| top hold, every corner | no negative slack | -1.5 ps (FF, 1 endpoint, func, shift, capture); met in every mode and corner after `make top-eco-last` | run 9, `signoff` slack on the ECO's and the last ECO's results |
| top slew, capacitance | Liberty and SDC limits | met at every pin | run 9 after its ECO, `signoff` electrical |
| top IR drop, power | 1.8% | 1.03% (VDD), 1.49% (VSS); 142.1 mW in the workload at TT | run 9 after its ECO, `signoff` ir and power |
| top DRC, LVS, routing | clean | LVS passes; 787 corner-spacing violations in the routing check and 234 M2.S.6 plus 494 M3.S.6 DRC markers in 336 of 1,680 windows, between the ECO's new wires and the wires it held | run 9 after its ECO, `signoff` lvs, routing, drc |
| top's own cells | plan 24,000 synthesized, ceiling 30,000 | 23,974 synthesized (`signoff` size passes) | run 9, `signoff` size |
| top outline | rectangle at 53%, die 160,400 to 166,600 um2 | 839.21 x 197.37 um die (165,640 um2) | run 9, `signoff` goals |
| top clock | tiles and banks near the mean, port skew 50 ps | clk registers 729 to 1,013 ps at SS (mean 811), tiles within 10.3 ps, banks within 40.1 ps; port skew within 50 ps (`signoff` clocks passes); ring_clk's tiles 40.4 to 55.4 ps late at SS and 84.9 to 95.4 ps at FF | run 9 after its ECO, `make top-clock`, `signoff` clocks |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 DLLx1; top 32 chains of 1,469 to 1,471 flops, 169 DLLx1 | `make tile-chains`; run 6, `make top-chains`' script |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 9's netlists after its last ECO: 32 chains of 1,469 to 1,471 flops shifted through the TAP, BIST passing and reporting its planted fault at bank 5, address 77, no control output unknown after reset | run 9, `make final-sims` on results/eco_last |
| flat timing | no negative slack | hold -3.4 ps (FF, func, capture, bist; 3 endpoints into tiles 2 and 4), setup -0.4 ps (SS, bist), shift hold -19.6 ps (FF, acknowledge synchronizers); func and capture setup +5.3 ps; no driver without parasitics | run 9 after its last ECO, `make top-flat` |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run.

<!-- figures: begin -->
| target | specification | measured | run |
|---|---|---|---|
| tile utilization | 52%, cells, taps and macros over the core | 51.8% of a 8,539 um2 core | `make tile-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from 6_final.odb of 2026-12-25 15:12 UTC |
| tile SLVT share | at most 25% of cells | 0.3% of 29,514 cells | `make tile-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from 6_final.v of 2026-12-25 15:12 UTC |
| tile scan chains | 4 chains, lengths within 2% | 4 chains of 1228 to 1229 flops, 0.08% apart | `make tile-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from road_tile.chains of 2026-12-25 15:17 UTC |
| tile core clock | port registers within 30 ps of the mean | clk: 312 ps insertion, 60 ps skew, port registers +16 ps (slow); 175 ps insertion, 40 ps skew, port registers +12 ps (fast) | `make tile-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from slow.txt of 2026-12-25 15:13 UTC |
| top utilization | 53%, cells, taps and macros over the core | 53.2% of a 161,176 um2 core, macros 79,013 um2 | `make top-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from 6_final.odb of 2026-12-25 18:21 UTC |
| top SLVT share | at most 25% of cells | 10.4% of 35,703 cells | `make top-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from 6_final.v of 2026-12-25 18:21 UTC |
| top scan chains | 32 chains, lengths within 2% | 32 chains of 1469 to 1471 flops, 0.14% apart | `make top-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from road_matcher.chains of 2026-12-25 19:32 UTC |
| top core clock | tiles' and banks' registers within 50 ps of the top's mean | clk: 824 ps insertion, 298 ps skew, tiles and banks at worst -80 ps (slow); 480 ps insertion, 178 ps skew, tiles and banks at worst +59 ps (fast) (miss) | `make top-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from slow.txt of 2026-12-25 19:31 UTC |
| latency, last hit word read to first candidate | at most 24 cycles | 18 cycles, the workload bench's last_read_to_candidate_cycles | `make top-figures`, commit 9d72cb2, 2026-12-25 19:33 UTC, from run.test=workload.log of 2026-12-25 19:04 UTC |
<!-- figures: end -->

## What is closed and what is open

Closed in this revision:

- Both outlines are settled on the routed figures at the frozen RTL and
  derived in the specification (Sizes): the tile at 132.84 x 66.42 um, the
  top at 839.21 x 197.37 um, each inside the specification's die-area goal.
- The tile, rebuilt from synthesis on the current scripts (run 9), passes
  the whole of `signoff` (SIGNOFF PASS road_tile, 29 checks). Its
  synchronizers' first stages carry the skew that the top's two clock
  trees give between `clk` and `ring_clk` in shift, so the request
  synchronizers that flat timing found short by up to 50 ps (runs 7 and 8)
  now meet.
- The top's ECO runs to a clean route: each detailed route in a session of
  its own, with every net that it did not change held as special boxes
  (the router stopped on DRT-0218 when a net held in one route was freed
  for a second in the same session). Run 9's ECO routed 19,945 nets in
  three sessions to no violation that the router reports, and `make
  top-eco-last` mends the last hold misses the same way. Sign-off's routing
  and DRC checks then find corner-spacing faults (below).
- The top's timing at sign-off: after the last ECO, setup, hold, slew,
  capacitance, clock-pin slew and port skew meet in every mode and corner
  (run 9). IR drop (1.03% VDD, 1.49% VSS against 1.8%), power, LVS,
  equivalence, gate-level simulation and mutants pass.
- The top's tree (runs/top_run8.rst, runs/top_run9.rst): banks within 40 ps
  of the mean (run 7: up to 102 ps early), `clk`'s tiles within 10.3 ps,
  leaves more than 150 ps off the mean moved by the ECO, synchronizer stages
  kept free of repair buffers.

Open, each with its figure in [signoff/pending](signoff/pending):

- Corner spacing between the ECO's new wires and the wires it holds: 787
  violations in sign-off's routing check and 728 DRC markers in the windows
  run (M2.S.6, M3.S.6), 705 of the 787 between a routed and a held net. In
  a case read from the final DEF the router's patch on a new wire stands
  19.7 nm corner to corner from a held wire (deck: 20 nm): the router does
  not hold its new shapes to corner spacing against special shapes, so the
  held route needs a check and repair of its own before the nets are given
  back.
- `ring_clk` at the tiles: 40 to 55 ps after the top's ring registers at
  SS and 85 to 95 ps at FF (make top-clock), from a balance bias measured on
  run 8 that run 9 did not repeat; it also makes flat timing's shift hold
  short by 19.6 ps at the tiles' acknowledge synchronizers.
- Flat timing otherwise, on the last ECO's result: hold -3.4 ps at FF into
  three tile track inputs and setup -0.4 ps at SS in bist.
- The tile's own clock report: one port register 35.4 ps early at SS
  against 30 ps.
- `make top-eco`'s own gate reads clock-pin slew at the slow corner, where
  sign-off's limit is at the typical corner, and fails on the banks' clock
  nets that sign-off passes; `make signoff` records that step as failed.
- `make signoff` has not run end to end from a clean checkout at one
  commit: run 9 ran its steps one by one in a clean clone while the ECO was
  mended, and the last ECO ran by hand. `figures` and `handoff` have not
  run on the ECO's result, and doc/test.rst still quotes run 5's figures.

## Tools

The build needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 and the machine's `signoff` command, which is the project's sign-off. No
PDK file, netlist or layout is committed.

| command | what it does |
|---|---|
| `make ci` | what CI runs: `signoff` lock, design, bench, coverage and mutants at both levels, the tile through placement with its floorplan and flow checks and chain description, the top's synthesis, and `signoff --early` at both levels |
| `make place`, `make final` | the tile through placement with its scan chains, and through clock tree, routing, fill and GDS |
| `make tile-eco` | the scripted ECO on the routed tile (slew and setup), routed again where it changed; its result is the tile that sign-off, the top and the hand-off read |
| `make tile-clock tile-chains` | the tile's clock report at each corner and its chain description |
| `make top-place top-timing top-ir` | the top through placement, its timing in every mode at a stage (`TOP_TIMING_STAGE`), and an early IR estimate |
| `make top-final` | the top through clock tree, routing and GDS on the tile's views |
| `make top-eco` | the scripted ECO on the routed top (clock-pin slew, port registers' clock and leaves far from the mean, buffers without loads, slew, setup and hold against the flow's SDC, every mode), each detailed route in a session of its own with only the nets it changed routed and the rest held; it fails on the misses it leaves (`eco_status.txt`) |
| `make top-eco-last` | a second, small ECO on the ECO's result for the last hold misses (no clock moves, hold margin 5 ps); its result, else the ECO's, is the top that sign-off and the hand-off read |
| `make top-clock top-flat top-sources top-chains` | the top's clock report, flat timing with every tile copy, the bump feed points against the committed copy, and the top's chain description |
| `make final-sims` | scan shift through all 32 chains entered through the TAP, BIST pass and fail, and the four-state run, on the final netlists |
| `make scan-in-proof` | shows on both final databases that every scan input ends only on SI pins, which the scan false paths rest on, and that the script fails on a functional port |
| `make figures` | the project's own figures of both levels into the table above |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and chain descriptions of both levels into build/handoff |
| `make signoff` | every level from a clean checkout to GDS, the project's scripts, and `signoff run` at both levels |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
