# Road matcher

The road matcher is the tracker-muon matching block of a level-1 trigger ASIC. It
takes the drift-tube hits of one barrel wheel and the tracker tracks of the same
events, and for every track counts the muon-station layers that have a hit inside
the track's phi and time window. A new event arrives every 200 cycles at 1.0 GHz
with up to 768 hits and 56 tracks (seven track slots in each of eight tiles), and the best 16 candidates leave on a 64-bit
stream. The design is SystemVerilog, built in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with OpenROAD-flow-scripts, as eight copies of one hardened tile
(`road_tile`) and a top (`road_matcher`) with twelve SRAMs.

![Placed top: twelve banks west, eight tiles in two rows about the spine](doc/images/road_matcher_placed.png)

![Routed tile, ports on the north edge](doc/images/road_tile_routed.png)

![Routed tile, ports on the north edge](doc/images/road_tile_routed.png)

The design is **not signed off**. In this revision the tile, with its scan chains
stitched, is taken to GDS and passes every `signoff` check of the logic, timing,
layout and deck groups; its function and project groups were not run. The top is
placed, and its clock tree, routing and whole sign-off are open.

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/). "tile run" is the routed tile with stitched chains
([runs/tile_stitched_route.rst](runs/tile_stitched_route.rst)), judged by
`signoff --only logic,timing,layout,decks`.

| target | specification | measured | run |
|---|---|---|---|
| event interval, full occupancy | at most 200 cycles | 194 cycles | bench `test=workload` (RTL), commit 9d842dc |
| latency, last hit read to first candidate | at most 24 cycles | 18 cycles; the RTL asserts the bound in every run | bench, `latency_bound` assertion |
| tile setup at 1.0 GHz, slow corner | no negative slack | +84.9 ps, routed and extracted | tile run, `signoff` slack |
| tile hold, every mode and corner | no negative slack | +4.8 ps (FF) | tile run, `signoff` slack |
| top setup at 1.0 GHz, slow corner, placed | WNS no worse than -50 ps | +9.7 ps func and bist, -21.5 ps capture | top placement, commit 2558230 |
| tile cells | plan 26,000, ceiling 52,000 | 26,259 synthesized, 29,374 routed | tile run |
| top's own cells | plan 15,000, ceiling 30,000 | 23,413 synthesized (was 28,817 and 32,044 placed at 8 slots); not yet placed here | CI on b70edb6 |
| tile outline | 2:1 at 52% | 129.6 x 64.8 um die, 54.0% routed (over the target: hold buffers) | tile run, `signoff` placement |
| top outline | rectangle at 53%, channels at most 10 um | 815.3 x 194.1 um die, 52.9% placed | top placement |
| SLVT share | at most 25% a level | tile 0%, top 21.0% at synthesis | CI on b70edb6 |
| static IR drop | 0.8% tile, 1.6% top | tile 0.27% (`signoff` ir, 6.56 mW); top 1.14% early estimate | tile run; top placement |
| tile clock | port registers near the mean | 312 ps insertion, 102 ps skew, 19 ps port skew, 41 ps slew (SS) | tile run, `signoff` clocks and `scripts/clock_report.tcl` |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1228 to 1229 flops with 78 DLLx1 lockups; top 32 chains of 1597 to 1599 on a trial stitch at 8 slots | tile placement; scan trial |
| tile DRC, LVS and routing | clean | 0 router markers, 0 DRC violations, LVS trace clean | tile run |
| RTL testbench | every run passes | 11 of 11 runs at both levels, 28.2 s of simulation | `signoff --only bench`, CI on eeda688 |
| mutants | 85% of 30, 70% of 20 in control | tile 28/30 and 18/20, top 28/30 and 19/20 | `signoff --only mutants` on eeda688's RTL and bench, not in CI |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.8% | `signoff --only coverage`, same |
| netlist BIST and four-state runs | pass, and fail with bank and address | BIST pass; fault at bank 5 address 77 reported; no control output unknown after reset | `scripts/sim/netlist_sim.py` on synthesized netlists, not yet on final ones |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run.

<!-- figures: begin -->
<!-- figures: end -->

## What is closed and what is open

Closed in this revision: `TRACK_SLOTS = 7` ([runs/tile_track_slots.rst](runs/tile_track_slots.rst)),
the bench passing in full at 56 tracks including the random-start reset run, scan
stitching by placement with its chain description and shift simulation, and the
tile's flow through clock tree, routing and GDS.

Open:

- The tile's function and project groups (coverage, mutants, gate simulation,
  levels) have not been run, and its utilization is 54.0% against 52%.
- Hold inside the tile is +4.8 ps at FF, less than flat timing has cost before.
- The top's clock tree, routing and GDS, the tile abstract from the routed tile,
  flat timing, the top's whole `signoff` run, and the netlist simulations (scan
  shift through all 32 chains, BIST, four-state) on the final netlists.
- Mutants and coverage pass but are not in CI: the top's mutants take 29 minutes on
  two cores, which CI's time aim has to absorb.
- The top's own cells placed and routed against the 30,000 ceiling.

## Tools

The build needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 and the machine's
`signoff` command, which is the project's sign-off. No PDK file, netlist or layout
is committed.

| command | what it does |
|---|---|
| `make ci` | what CI runs: `signoff` lock, design and bench at both levels, the tile through placement with its floorplan and flow checks, the top's synthesis, and `signoff --early` at both levels |
| `make place` | the tile through detailed placement, with its scan chains |
| `make final` | the tile through clock tree, routing, fill and GDS |
| `make tile-chains tile-clock` | the tile's chain description, and its clock report at each corner |
| `make top-place top-timing top-ir` | the top through placement, its timing in every mode and an early IR estimate |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
