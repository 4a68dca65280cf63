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

![Routed top of run 6: twelve banks west, the merge in its strip, eight tiles in two rows about the spine](doc/images/road_matcher_routed_run6.png)

The design is **not signed off**. The tile of this revision (run 6, at its
settled 132.84 x 66.42 um outline) passes the whole of `signoff` (SIGNOFF PASS
road_tile, 28 checks, run of commit 5f320b8). The top of run 6
([runs/top_clock_redesign.rst](runs/top_clock_redesign.rst)) is routed to GDS
on a new clock tree with no route violation, setup met in every mode and
hold open by 12 ps at SS and 27 ps at FF before its ECO; the ECO stopped in
its route (DRT-1231 on one pin that its retries did not free), so the routed
top that sign-off reads is the flow's own. Its whole sign-off run and every
other open item stand in [signoff/pending](signoff/pending) with their
figures.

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
| top setup at 1.0 GHz, SS | no negative slack | +9.3 ps, met in every mode and corner | run 5 after `make top-eco`, `signoff` slack |
| top hold, every corner | no negative slack | -38.5 ps (shift, SS), -14.0 ps (func, SS), -23.9 ps (func, FF) | run 5, `signoff` slack |
| top IR drop, power | 1.6% | 1.66% (VDD), 1.61% (VSS); 141.1 mW in the workload | run 5, `signoff` ir and power |
| top DRC, LVS, routing | clean | DRC clean on the 332 windows drawn, LVS clean, routing clean after the ECO (197 violations at the north row before it) | run 5, `signoff` drc, lvs, routing |
| top's own cells | plan 15,000, ceiling 30,000 | 35,976 routed (5,863 hold buffers at the tree, 485 cells from the ECO); `signoff` size passes with buffers aside | run 5, `scripts/cell_report.py` |
| top outline | rectangle at 53%, channels at most 10 um | 820.31 x 196.29 um die | run 5 floorplan; utilization in the figures below |
| top clock | tiles and banks near the mean | clk registers 780 to 1,134 ps at SS (mean 868), tiles' registers 33 to 68 ps early, banks 165 ps early to 9 ps late; port skew 65 ps | run 5, `make top-clock`, `signoff` clocks |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 DLLx1; top 32 chains of 1,469 to 1,471 flops (241 or 242 top flops ahead of a tile chain), 170 DLLx1 | `make tile-chains`; run 5, `make top-chains` |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 5's netlists after the ECO: 32 chains flushed and shifted through the TAP, BIST passing and reporting its planted fault at bank 5 address 77, no control output unknown after reset | run 5, `make final-sims` |
| flat timing | no negative slack | func setup -2.2 ps, hold -20.0 ps (SS); shift hold -44.5 ps (SS) | run 5, `make top-flat` |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run.

<!-- figures: begin -->
| target | specification | measured | run |
|---|---|---|---|
| tile utilization | 52%, cells, taps and macros over the core | 52.7% of a 8,398 um2 core (miss) | `make tile-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from 6_final.odb of 2026-12-25 07:02 UTC |
| tile SLVT share | at most 25% of cells | 0.3% of 29,514 cells | `make tile-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from 6_final.v of 2026-12-25 07:02 UTC |
| tile scan chains | 4 chains, lengths within 2% | 4 chains of 1228 to 1229 flops, 0.08% apart | `make tile-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from road_tile.chains of 2026-12-25 05:00 UTC |
| tile core clock | port registers within 30 ps of the mean | clk: 314 ps insertion, 68 ps skew, port registers +25 ps (slow); 176 ps insertion, 48 ps skew, port registers +20 ps (fast) | `make tile-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from slow.txt of 2026-12-25 07:19 UTC |
| top utilization | 53%, cells, taps and macros over the core | 53.8% of a 156,646 um2 core, macros 77,870 um2 (miss) | `make top-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from 6_final.odb of 2026-12-25 12:09 UTC |
| top SLVT share | at most 25% of cells | 11.3% of 35,976 cells | `make top-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from 6_final.v of 2026-12-25 12:09 UTC |
| top scan chains | 32 chains, lengths within 2% | 32 chains of 1469 to 1471 flops, 0.14% apart | `make top-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from road_matcher.chains of 2026-12-25 12:55 UTC |
| top core clock | tiles' and banks' registers within 50 ps of the top's mean | clk: 868 ps insertion, 354 ps skew, tiles and banks at worst -165 ps (slow); 507 ps insertion, 216 ps skew, tiles and banks at worst -93 ps (fast) (miss) | `make top-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from slow.txt of 2026-12-25 12:30 UTC |
| latency, last hit word read to first candidate | at most 24 cycles | 18 cycles, the workload bench's last_read_to_candidate_cycles | `make top-figures`, commit cf625b9, 2026-12-25 13:04 UTC, from run.test=workload.log of 2026-12-25 12:25 UTC |
<!-- figures: end -->

## What is closed and what is open

Closed in this revision:

- The top routed to GDS with no global-route overflow: the merge and the
  spine's first stage moved into the merge strip west of the tiles, where
  their nets no longer crowd the spine's buses (1,836 nets across the
  congested cut before, 439 after), and the platform's layer derating kept.
- `make top-eco`, a scripted ECO on the routed top on the steps that the tile's
  ECO shares (`flow/common/eco.tcl`): clock nets with slow clock pins split,
  the banks' clock buffers strengthened, the spine's M5 straps cut back under
  the north row's pins (the cause of all 197 violations that the flow's route
  left), repair against the func mode, and the route closed again.
- The top's whole `signoff` run, recorded: setup met in every mode and corner;
  crossings, equivalence (with the tiles' scan inputs held), the gate-level
  runs, LVS, grid, power and the rest pass.
- The flat timing script and the clock report no longer count the tree
  builder's dummy loads, whose outputs drive no net, as drivers without
  parasitics (the 3,071 and 599 of run 3); flat timing bounds the links into
  the tiles' scan inputs as the SDC does at sign-off.

Open, each with its figure in [signoff/pending](signoff/pending):

- Hold at the top: the ECO's route moved 15,352 nets and their extraction took
  back what its repair had reached. A second ECO round on the extracted top,
  with fewer nets routed again and the shift mode's scan links in its hold
  repair, is next.
- Slew at 119 pins behind two buffers that the ECO's repair left driving 98 and
  65 loads; the top's port skew (65 ps against 50); IR drop 1.66% against 1.6%
  between the banks.
- The top's clock balance: after the ECO the banks sit up to 165 ps before the
  registers' mean and the east tiles' registers 68 ps before it
  (`make top-clock`, which also counts 66 tile output pins without
  parasitics in its session; flat timing, which reads the same SPEF through
  the netlists, finds 2).
- The grid script itself runs the VSS straps up to the north row; run 5's ECO
  cut them back on the routed top. From the next build a step after pdngen
  (`post_pdn.tcl`) cuts them back: tried on run 5's netlist through the
  floorplan, it cut 244 straps and the grid stayed connected
  (`check_power_grid` on VDD and VSS); no build has been routed with it yet.
- The top's own cells against the 30,000 ceiling, and the utilization targets
  of both levels (figures below).
- `make signoff` has run each of its steps, but not end to end from a clean
  checkout, and `make handoff` has not run on run 5: the tile's stage stamps,
  which hash every tile SDC file since commit 99793f1, no longer match its
  databases, so the next tile build starts again from its floorplan.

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
| `make top-eco` | the scripted ECO on the routed top (clock-pin slew, strap ends under the north row, slew, setup and hold against the func mode), routed again; its result is the top that sign-off and the hand-off read, and it fails on the misses it leaves (`eco_status.txt`) |
| `make top-clock top-flat top-sources top-chains` | the top's clock report, flat timing with every tile copy, the bump feed points against the committed copy, and the top's chain description |
| `make final-sims` | scan shift through all 32 chains entered through the TAP, BIST pass and fail, and the four-state run, on the final netlists |
| `make scan-in-proof` | shows on both final databases that every scan input ends only on SI pins, which the scan false paths rest on, and that the script fails on a functional port |
| `make figures` | the project's own figures of both levels into the table above |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and chain descriptions of both levels into build/handoff |
| `make signoff` | every level from a clean checkout to GDS, the project's scripts, and `signoff run` at both levels |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
