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

![Routed top of run 3: twelve banks west, eight tiles in two rows about the spine](doc/images/road_matcher_routed.png)

![Routed tile at the 52% outline, ports on the north edge](doc/images/road_tile_routed.png)

The design is **not signed off**. The tile, routed at its 52% outline and
mended by a scripted ECO on the routed database, passes the whole of `signoff`
(SIGNOFF PASS road_tile, 27 checks, run of commit 96428ba). The top of this revision
(run 4) carries the clock-tree fixes of
[runs/top_clock_diagnosis.rst](runs/top_clock_diagnosis.rst) and met hold after its
tree, but its detailed route did not converge and was stopped
([runs/top_second_route.rst](runs/top_second_route.rst)), so it has no GDS and no
sign-off run. The top figures below are those of run 3, the previous routed top,
whose databases were lost with its machine, unless a row names run 4.

The RTL is frozen at commit ac5904f (see the specification, RTL freeze).

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/), and every sign-off miss stands in [signoff/pending](signoff/pending)
with its figure. "tile run" is the whole `signoff run signoff/road_tile.toml
--record` on the routed tile after `make tile-eco`, at commit 96428ba (report in
build/signoff/road_tile, recorded in [runs/signoff.csv](runs/signoff.csv)).

| target | specification | measured | run |
|---|---|---|---|
| event interval, full occupancy | at most 200 cycles | 194 cycles | tile run, bench `test=workload` |
| latency, last hit read to first candidate | at most 24 cycles | 18 cycles; the RTL asserts the bound in every run | tile run, bench, `latency_bound` assertion |
| tile setup at 1.0 GHz, every mode, SS | no negative slack | +78.1 ps | tile run, `signoff` slack |
| tile hold, every mode and corner | no negative slack | +4.0 ps (FF) | tile run |
| tile slew, capacitance | Liberty and SDC limits | met at every pin after the ECO (worst slew 0.32 ns before it) | tile run, `signoff` electrical; [runs/tile_eco.rst](runs/tile_eco.rst) |
| tile cells | plan 26,000, ceiling 52,000 | 26,320 synthesized, 29,514 routed | tile run |
| tile outline | 2:1 at 52% | 131.76 x 65.88 um die, 52.7% routed | tile run, `signoff` placement |
| tile clock | port registers near the mean | 314 ps insertion, 102 ps skew, 27 ps port skew, 34 ps clock-pin slew (SS) | tile run, `signoff` clocks |
| tile IR drop, power | 0.8% | 0.32%, 6.67 mW in the workload | tile run, `signoff` ir and power |
| tile DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | tile run |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (tile control 95%) | tile run; CI on cf85857 |
| coverage | 90% of lines and branches | tile 100% and 100% | tile run; CI on cf85857 |
| RTL bench | every run passes, under 40 s | all 12 runs pass at both levels (17 items at the top, 16 at the tile); 29.3 s of simulation in the tile run | tile run; CI on cf85857 |
| top setup at 1.0 GHz, SS | no negative slack | -74 ps (func); run 4 not judged | run 3, `signoff` slack |
| top hold, every corner | no negative slack | -176 ps (SS), -168 ps (FF); run 4 met the flow's 10 ps margin after its tree | run 3; run 4 tree step |
| top's own cells | plan 15,000, ceiling 30,000 | 36,488 routed (12,012 repair buffers); run 4 took 4,106 hold buffers at its tree, against 7,728 | run 3; run 4 tree step |
| top outline | rectangle at 53%, channels at most 10 um | 820.31 x 196.29 um die; 53.8% routed in run 3 | run 4 floorplan; run 3 |
| top clock | tiles and banks near the mean | run 3: registers 551 to 1,068 ps, port skew 169 ps | run 3, `make top-clock`, `signoff` clocks |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 DLLx1; top 32 chains of 1,469 to 1,471 with 170 DLLx1 in run 3 | `make tile-chains`; run 3 |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 3's netlists, BIST fault reported at bank 5 address 77 | run 3, `make final-sims` |
| flat timing | no negative slack | run 3: func setup -92.4 ps, hold -176.5 ps (SS) | run 3, `make top-flat` |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run.

<!-- figures: begin -->
| target | specification | measured | run |
|---|---|---|---|
| tile utilization | 52%, cells, taps and macros over the core | 52.7% of a 8,398 um2 core (miss) | `make tile-figures`, commit 96428ba, 2026-12-25 07:20 UTC, from 6_final.odb of 2026-12-25 07:02 UTC |
| tile SLVT share | at most 25% of cells | 0.3% of 29,514 cells | `make tile-figures`, commit 96428ba, 2026-12-25 07:20 UTC, from 6_final.v of 2026-12-25 07:02 UTC |
| tile scan chains | 4 chains, lengths within 2% | 4 chains of 1228 to 1229 flops, 0.08% apart | `make tile-figures`, commit 96428ba, 2026-12-25 07:20 UTC, from road_tile.chains of 2026-12-25 05:00 UTC |
| tile core clock | port registers within 30 ps of the mean | clk: 314 ps insertion, 68 ps skew, port registers +25 ps (slow); 176 ps insertion, 48 ps skew, port registers +20 ps (fast) | `make tile-figures`, commit 96428ba, 2026-12-25 07:20 UTC, from slow.txt of 2026-12-25 07:19 UTC |
<!-- figures: end -->

## What is closed and what is open

Closed in this revision:

- Review rows R17 (the apply-waiting flag is registered before its synchronizer)
  and R18 (an apply held across a core reset never completes), each with a bench
  run that fails on the earlier RTL; the RTL is frozen.
- The tile at its 52% outline, routed, mended by `make tile-eco` and signed off
  whole (SIGNOFF PASS); the scan exceptions outside shift at both levels, shown
  by `make scan-in-proof`.
- The top's clock tree reworked (gate trim, banks and pin-strip leaves chosen by
  timing, a buffer at each bank, trunks left alone by the long-wire repair), with
  its hold repair finishing at 4,106 buffers.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top of run 4: its detailed route did not converge (24,628 violations after
  five passes, most on M4), so detailed routing, GDS, the whole `signoff` run,
  flat timing, the clock report, the final-netlist simulations and the hand-off
  views are open. The next run keeps the platform's layer derating and lowers the
  demand at the spine's west end instead.
- The top was built on the tile's views from before the ECO; the next top build
  reads the ECO's tile.
- The top's own cells against the 30,000 ceiling.
- The flat timing script and the clock report count drivers without parasitics
  (3,071 and 599 in run 3), which they fail; the cause has not been found.
- Any edit to a level's SDC files, a sign-off mode's alone included, restarts
  that level's flow from synthesis, since the stamps hash every file of the
  folder (the tile's hashed only `tile.sdc` before commit 99793f1).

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
| `make top-clock top-flat top-sources top-chains` | the top's clock report, flat timing with every tile copy, the bump feed points against the committed copy, and the top's chain description |
| `make final-sims` | scan shift through all 32 chains entered through the TAP, BIST pass and fail, and the four-state run, on the final netlists |
| `make scan-in-proof` | shows on both final databases that every scan input ends only on SI pins, which the scan false paths rest on, and that the script fails on a functional port |
| `make figures` | the project's own figures of both levels into the table above |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and chain descriptions of both levels into build/handoff |
| `make signoff` | every level from a clean checkout to GDS, the project's scripts, and `signoff run` at both levels |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases |

`build/` holds every result and is made by the Makefile. Each stage reruns when
the content of its inputs changes.
