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

The design is **not signed off**. The tile of this revision (run 6, at its
settled 132.84 x 66.42 um outline) passes the whole of `signoff` (SIGNOFF PASS
road_tile, 28 checks, run of commit 5f320b8 with `--record`; the same
database passed 29 checks again beside run 7's ECO). The top of run 7
([runs/top_run7.rst](runs/top_run7.rst)) is routed to GDS with no route
violation. Before its ECO it misses setup by 4.5 ps on one input path, hold
by 13.6 ps at FF, slew at 22 pins and port skew by 8.4 ps. The ECO now
routes only the nets it changed, but its second route stops on DRT-0218, so
the top has no finished ECO and no whole sign-off run. Every open item stands
in [signoff/pending](signoff/pending) with its figure.

The RTL is frozen at commit ac5904f (see the specification, RTL freeze).

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/), and every sign-off miss stands in [signoff/pending](signoff/pending)
with its figure. "tile run" is the whole `signoff run signoff/road_tile.toml
--record` on run 6's routed tile after `make tile-eco`, at commit 5f320b8
(SIGNOFF PASS road_tile, 28 checks; report in build/signoff/road_tile,
recorded in [runs/signoff.csv](runs/signoff.csv)).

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
| top setup at 1.0 GHz, SS | no negative slack | -4.5 ps (func and capture, one input path, `hit_keep[1]`) | run 7 without its ECO, `signoff` slack at commit 949a53c |
| top hold, every corner | no negative slack | -13.6 ps (FF, 55 endpoints into the west tiles), -0.7 ps (TT, bist), met at SS | run 7 without its ECO, `signoff` slack at commit 949a53c |
| top slew, capacitance | Liberty and SDC limits | 22 pins over at SS (worst 0.389 ns against 0.32 ns), 8 at TT; capacitance met | run 7 without its ECO, `signoff` electrical at commit 949a53c |
| top IR drop, power | 1.8% | 1.26% (VDD), 1.68% (VSS), `signoff` power passes | run 6 without its ECO, `signoff` ir and power |
| top DRC, LVS, routing | clean | detailed route 0 violations in 7 passes (39 min); LVS and routing pass; DRC not finished at this writing | run 6, `signoff` lvs, routing |
| top's own cells | plan 24,000 synthesized, ceiling 30,000 | 23,974 synthesized (`signoff` size passes); 35,703 routed, with about 800 hold buffers (run 5: 5,863) | run 6, `scripts/cell_report.py` |
| top outline | rectangle at 53%, die 160,400 to 166,600 um2 | 839.21 x 197.37 um die (165,636 um2), 53.2% routed | run 6 floorplan; `make top-figures` |
| top clock | tiles and banks near the mean, port skew 50 ps | clk registers 762 to 1,058 ps at SS (mean 827), tiles within 23 ps, four banks 73 to 102 ps early; port skew 58.4 ps (SS) | run 7 without its ECO, `make top-clock`'s script, `signoff` clocks |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 DLLx1; top 32 chains of 1,469 to 1,471 flops, 169 DLLx1 | `make tile-chains`; run 6, `make top-chains`' script |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 6's netlists without the ECO: 32 chains shifted through the TAP, BIST passing and reporting its planted fault, no control output unknown after reset | run 6, `make final-sims` with `TOP_SIGNED` on results/base |
| flat timing | no negative slack | func setup -29.7 ps (SS), hold -21.2 ps (FF); shift hold -37.7 ps (FF); no driver without parasitics | run 7 without its ECO, `make top-flat`'s script |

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
  derived in the specification (Sizes): the tile at 132.84 x 66.42 um routes
  at 51.8%, the top at 839.21 x 197.37 um at 53.2%, each inside the
  specification's die-area goal. The specification's IR shares (0.6% tile,
  1.8% top) and the top's planned size (24,000 cells from synthesis) are up
  to date.
- The tile, rebuilt from its floorplan on the current scripts, passes the
  whole of `signoff` (SIGNOFF PASS road_tile, 28 checks with `--record`, 29
  in a later run on the same database).
- The top's clock tree step (runs/top_tree_trials.rst,
  runs/top_clock_redesign.rst, runs/top_run7.rst): lockups at the tiles'
  scan inputs on their root clock, clock gates copied at their register
  groups, the builder's own repeaters, the tiles balanced to the top's
  registers, and each clock's trunk feed beside the spine's axis rather than
  on it. Global route ends without overflow and with setup and hold met at
  its margin, and detailed routing ends clean in 39 minutes. The tiles'
  registers land within 23 ps of the top's mean on the routed top (run 6:
  west tiles +40 ps).
- The ECO's route touches only the nets it changed: every net that kept its
  wire is held as special boxes of its own shapes while the router runs. On
  run 7 its first route routed 2,127 nets with 34,845 held (run 6's ECO,
  routed whole, rewired half the die's nets and lost 21 ps of hold). The
  ECO as a whole is still open (below).
- Clock crossings pass with the clock gates' copies named (`signoff`
  crossings on run 7).

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's ECO. Its repair reaches setup +10.5 ps and hold +5.5 ps at SS
  and +5.0 ps at FF with 4 slew misses left, and moves the candidate
  registers' leaves to within a predicted 3 ps of the mean. The held route
  then leaves 5 violations after 20 passes, and the route of the nets they
  name stops on DRT-0218 (a guide not connected to the design). A six-minute
  test on the tile shows it on every net that was held during a first route
  and freed for a second, and on none that was held and released with no
  route between; the cause is not found.
- Without the ECO: hold -13.6 ps at FF into the west tiles, setup -4.5 ps on
  one input path, 22 slew misses and port skew 58.4 ps at SS.
- Banks 6 to 9 and 11 are clocked 73 to 102 ps before the top's mean at SS,
  where the tree step chose each bank's clock net for its slack.
- Flat timing (func setup -29.7 ps at SS, func hold -21.2 ps and shift hold
  -37.7 ps at FF).
- `make signoff` has not run end to end from a clean checkout, and `make
  handoff` has not run on run 7. The doc/integration.rst figures are still
  run 5's.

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
| `make top-eco` | the scripted ECO on the routed top (clock-pin slew, port registers' clock, buffers without loads, slew, setup and hold against the flow's SDC, every mode), with only the nets it changed routed and the rest held; its result is the top that sign-off and the hand-off read, and it fails on the misses it leaves (`eco_status.txt`) |
| `make top-clock top-flat top-sources top-chains` | the top's clock report, flat timing with every tile copy, the bump feed points against the committed copy, and the top's chain description |
| `make final-sims` | scan shift through all 32 chains entered through the TAP, BIST pass and fail, and the four-state run, on the final netlists |
| `make scan-in-proof` | shows on both final databases that every scan input ends only on SI pins, which the scan false paths rest on, and that the script fails on a functional port |
| `make figures` | the project's own figures of both levels into the table above |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and chain descriptions of both levels into build/handoff |
| `make signoff` | every level from a clean checkout to GDS, the project's scripts, and `signoff run` at both levels |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
