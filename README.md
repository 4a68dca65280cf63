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

![Routed top of run 11 after its last ECO (flow/road_matcher/picture.py on the final DEF): twelve banks west, the merge in its strip, eight tiles in two rows about the spine](doc/images/road_matcher_routed_run11.png)

The design is **not signed off**. Run 11 ([runs/top_run11.rst](runs/top_run11.rst))
is `make signoff` from a clean clone, begun at commit 154fb57 and resumed at
bcaa79a once three faults of the top's ECO result were found and fixed (the
ECO's verdict read its constraints before the extraction, one slew miss that
`repair_design` cannot see, and a copied clock gate that the tree step left
without a clock). Its tile passes the whole of `signoff` (SIGNOFF PASS
road_tile, 29 checks, setup +70.1 ps, hold +6.1 ps) and its release run
(`signoff run signoff/road_tile.toml --release`, at 5991e62), and the
project's own tile clock report. The top's ECO was running again when this
revision landed, so the top's last ECO, sign-off and own scripts on run 11
have not run. Run 9b ([runs/top_run9b.rst](runs/top_run9b.rst)) is the latest
top that went through `signoff`: 29 checks pass, routing and DRC among them,
and it fails only on one hold path 1.6 ps short at FF. Every open item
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
| tile clock | port registers near the mean | run 10: 315 ps insertion, 54 ps skew, port registers -22.6 ps at worst (SS), -13.8 ps (FF); run 9's tile: -35.4 ps (SS) | run 10, `make tile-clock` |
| tile IR drop, power | 0.6% | 0.32%, 6.63 mW in the workload | tile run, `signoff` ir and power |
| tile DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | tile run |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (tile control 95%) | tile run; CI on cf85857 |
| coverage | 90% of lines and branches | tile 100% and 100% | tile run; CI on cf85857 |
| RTL bench | every run passes, under 40 s | all 12 runs pass at both levels (17 items at the top, 16 at the tile); 29.3 s of simulation in the tile run | tile run; CI on cf85857 |
| top setup at 1.0 GHz, SS | no negative slack | +20.9 ps (every mode) | run 9b after its ECO, `signoff` slack |
| top hold, every corner | no negative slack | -1.6 ps (FF, 2 endpoints, func, shift, capture, bist); the last ECO, which met it on run 9, has not run on run 9b | run 9b after its ECO, `signoff` slack |
| top slew, capacitance | Liberty and SDC limits | met at every pin, clock pins within 60 ps at TT | run 9b after its ECO, `signoff` electrical and clocks |
| top IR drop, power | 1.8% | 1.49% (worst rail); 142.1 mW in the workload at TT | run 9b after its ECO, `signoff` ir and power |
| top DRC, LVS, routing | clean | routing check clean (0 router violations), DRC passes in the 336 of 1,680 windows that the deck ran, LVS passes | run 9b after its ECO, `signoff` routing, drc, lvs |
| top's own cells | plan 24,000 synthesized, ceiling 30,000 | 23,974 synthesized (`signoff` size passes) | run 9, `signoff` size |
| top outline | rectangle at 53%, die 160,400 to 166,600 um2 | 839.21 x 197.37 um die (165,636 um2), 53.3% utilization | run 9b, `signoff` goals and placement |
| top clock | tiles and banks near the mean, port skew 50 ps | `clk`: tiles -9.1 to +3.8 ps from the top's mean at SS (+24.6 to +34.9 ps at FF), banks -39.9 to +17.7 ps; port skew within 50 ps (`signoff` clocks passes); `ring_clk`'s tiles -24.9 to -10.6 ps at SS and +48.5 to +58.4 ps at FF | run 9b after its ECO, `make top-clock`, `signoff` clocks |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 DLLx1; top 32 chains of 1,469 to 1,471 flops, 169 DLLx1 | `make tile-chains`; run 6, `make top-chains`' script |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 9's netlists after its last ECO: 32 chains of 1,469 to 1,471 flops shifted through the TAP, BIST passing and reporting its planted fault at bank 5, address 77, no control output unknown after reset; not run on run 9b | run 9, `make final-sims` on results/eco_last |
| flat timing | no negative slack | setup met in every mode (bist +0.8 ps at SS); hold -2.9 ps at FF in every mode on 4 endpoints (3 tile track inputs, 1 top scan input); the shift hold misses at the acknowledge synchronizers of run 9 (-19.6 ps) are gone | run 9b after its ECO, `make top-flat` |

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
- The tile, built from a clean clone on the current scripts (run 10),
  passes the whole of `signoff` (SIGNOFF PASS road_tile, 29 checks) and its
  own clock report: port registers clocked over 20 ps before the mean now
  take a delay buffer on their clock pins after the tree (run 9's tile had
  one at -35.4 ps, run 10's worst is -22.6 ps). Its synchronizers' first
  stages carry 124 ps of hold uncertainty in shift, the skew that run 9's
  top gave between a tile's `ring_clk` and `clk` pins at FF.
- Corner spacing after the ECO's held route: the router does not hold its
  new wires to corner spacing against the wires that it holds as special
  boxes (run 9: 787 violations in sign-off's routing check). A repair
  session now follows the held routes with nothing held, mending
  violations in place window by window, and the router's checker confirms
  it. On run 9's ECO result it rewired 763 of 40,286 nets and left every
  other wire as it was; on run 9b sign-off's routing and DRC checks pass.
- The tiles' trunk delay stages are set again on the routed top's
  extraction at both corners. On run 9b the ECO took `ring_clk`'s two
  stages off, which ended the acknowledge synchronizers' shift hold misses
  that flat timing found on run 9 (-19.6 ps).
- The ECO's clock-pin slew gate reads the typical corner, as sign-off does,
  and passes; `make top-eco` leaves its setup and hold misses to the last
  ECO, whose gate takes every miss.
- The top's timing at sign-off on run 9b: setup, slew, capacitance,
  clock-pin slew and port skew meet in every mode and corner; IR drop
  (1.49% against 1.8%), power, LVS, DRC, routing, equivalence, gate-level
  simulation, crossings and mutants pass.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top of run 11 is routed clean (setup -5.9 ps at SS, hold -15.1 ps at
  SS and -23.7 ps at FF before its ECO). Its first ECO routed clean and
  ended at setup -4.4 ps and hold -21.1 ps at FF after extraction (its
  verdict had read -34.2 ps with the port budgets taken before the
  extraction, now fixed), where its repair had read +19.1 and +12.1 ps: the
  worst loss is at registers whose leaves the ECO moved (182 and 168 ps
  after the mean), timed in the repair on an estimate of the moved clock
  wires (runs/top_run11.rst).
- The routed top loses up to 34 ps of the hold that global route left
  (runs/top_run11.rst): global route's estimate puts the register clock
  pins 38 ps (FF) to 59 ps (SS) later than the extraction, by different
  amounts on different branches (36 to 56 ps between the 1st and 99th
  percentile), with clock-net wire capacitance estimated 35% over the
  extraction's. The worst losses are scan inputs between leaves and from
  the ports. Scaling the estimate's layer capacitance by 0.7 brings the
  mean within about 10 ps; it has not been tried in a build.
- Hold at FF on run 9b after its ECO: -1.6 ps on one top scan input in
  sign-off, and -2.9 ps on three tile track inputs and that scan input in
  flat timing. The last ECO's margins (15 ps hold, 10 ps setup) are set for
  them and have not run on run 9b.
- `ring_clk` at the tiles at FF: 48.5 to 58.4 ps after the top's ring
  registers (make top-clock's 50 ps), while at SS they lie 10.6 to 24.9 ps
  before them. The trunk scales less from SS to FF than the top's register
  tree, and with its delay stages off the two corners lie about 70 ps
  apart, so stages alone cannot hold both within 50 ps.
- `make signoff` has not run end to end from a clean checkout at one
  commit: run 11 was started so and reached the top's ECO (tile 1 h 16
  min, its sign-off 33 min beside the top, the top to GDS 2 h 9 min).
  `figures` and `handoff` have not run on an ECO's result, and
  doc/test.rst still quotes run 5's figures.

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
| `make top-eco` | the scripted ECO on the routed top (the tiles' trunk delay stages on the routed arrivals, clock-pin slew, port registers' clock and leaves far from the mean, buffers without loads, slew, setup and hold against the flow's SDC, every mode), each detailed route in a session of its own with only the nets it changed routed and the rest held, then a repair session with nothing held and the router's checker; it fails on the misses it leaves (`eco_status.txt`) other than setup, hold and slew, which are the last ECO's |
| `make top-eco-last` | a second, small ECO on the ECO's result for the last setup, hold and slew misses (no clock moves, hold margin 15 ps, setup margin 10 ps, for the difference that flat timing reads, slew 5% under the limit); not run when the ECO left no miss; its result, else the ECO's, is the top that sign-off and the hand-off read |
| `make top-clock top-flat top-sources top-chains` | the top's clock report, flat timing with every tile copy, the bump feed points against the committed copy, and the top's chain description |
| `make final-sims` | scan shift through all 32 chains entered through the TAP, BIST pass and fail, and the four-state run, on the final netlists |
| `make scan-in-proof` | shows on both final databases that every scan input ends only on SI pins, which the scan false paths rest on, and that the script fails on a functional port |
| `make figures` | the project's own figures of both levels into the table above |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and chain descriptions of both levels into build/handoff |
| `make top-hold-drift` | a diagnosis: the top's hold endpoints at one corner and mode (`TOP_DRIFT_CORNER`, `TOP_DRIFT_MODE`) at global route and routed, with each endpoint's slack change split into data path, capture clock and launch clock |
| `make signoff` | every level from a clean checkout to GDS, the project's scripts, and `signoff run` at both levels: the tile's sign-off beside the top's build, the top's sign-off beside the own scripts on the top, and the figures last, as their latency figure reads the top's sign-off bench |
| `python3 scripts/chain_table.py TOP.chains TILE.chains` | the chain tables of doc/test.rst from the two chain descriptions; `tests/chain_table_test.sh` shows it on a good pair and refusing two bad ones |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
