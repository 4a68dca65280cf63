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

**Release 1.0 is commit cae3238 (tag v1.0).** At that commit `make signoff` gives
SIGNOFF PASS at both levels (road_tile 29 checks, road_matcher 31 checks),
every own script passes (the top's clock report, flat timing in every mode
at both corners, the final-netlist scan, BIST and four-state runs, the
scan-input proof, the hand-off views read back, the figures), and `signoff
run ... --release` passes at both levels (run 12,
[runs/release_1_0.rst](runs/release_1_0.rst)). The databases that it signs
off are run 11's ([runs/top_run11.rst](runs/top_run11.rst)), built by make
in a clean clone: the tile and the top through routing at commit 154fb57,
and the top's ECO and last ECO at bcaa79a, after the first ECO's faults
were fixed. No file that a build step reads changed from bcaa79a to
cae3238, so run 12's build steps found their stamps current and ran
nothing. A from-scratch `make signoff` at cae3238 in one go, about nine
hours, has not been made.

After the release, `make signoff` at commit 40756ff gives SIGNOFF PASS at
both levels (29 and 31 checks) with every own script passing, on run 13's
top, whose tree step gives every clock gate a point of its own (run 13,
[runs/top_run13_signoff.rst](runs/top_run13_signoff.rst)): top setup
+18.4 ps at SS, hold +15.5 ps at SS and +11.4 ps at FF, IR drop 1.74% on
VSS. Its build folder began from run 11's tile and placed top, and no
`--release` run was made on it, so the release stays at cae3238.

The RTL was frozen at commit ac5904f. Since then the top's RTL has been
repaired for five failing cases, each named in its commit and tested by the
bench (the specification, RTL freeze): node 0 took a ring byte offered while
`ring_in_ready` was low, a broadcast to another address opened the apply hold,
a loss of 128 or more events on one link shifted the pairing for good, the rest
of an event cut by a core reset opened an event with any number, and a core
reset during a snapshot handshake reloaded the counter capture. The shift mode
of both levels now leaves `scan_en` free, so that sign-off times the enable
tree against the 10 ns shift period. Release 1.0, run 13 and the figures below
are of the RTL before these repairs. The repaired design was laid out again
from an empty build folder in run 16 ([runs/run16_signoff.rst](runs/run16_signoff.rst)):
its tile passes sign-off (SIGNOFF PASS road_tile, 29 checks, in `make
signoff` and with `--release`), and its top, after the ECO and the last ECO,
failed sign-off on clock port skew at SS (57.2 ps against 50 ps) and IR drop on
VSS (2.03% against 1.8%), and its own scripts `make top-clock` (`ring_clk` at
FF) and `make top-flat` (hold). The pairing was then repaired again: each link's
next expected number now tells which link lost events, whatever the sources'
timing, and the rest of an event cut by a core reset is dropped at the pin
registers (doc/interface.rst, Event pairing and Resets; the pairing phases of
the bench run `overflow`). Only the top's RTL changed. The flow now places
the bumps midway between the rails' M9 straps, measures port skew in the ECO as
sign-off does, sizes a trunk delay stage in the ECO's clock balance, and gives
the last ECO 25 ps of hold margin ([runs/run16_trials.rst](runs/run16_trials.rst)).
None of this has been laid out: run 16 is of the RTL before this pairing repair,
its misses stand in [signoff/pending](signoff/pending), and at this commit
`make signoff` does not pass and the repaired design is not signed off.

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/), and every open item stands in [signoff/pending](signoff/pending)
with its figure. "tile run" is run 11's tile (built at commit 154fb57) in
`signoff run signoff/road_tile.toml` at commit cae3238, both in `make
signoff` and with `--release` (SIGNOFF PASS road_tile, 29 checks; reports
in build/signoff/road_tile and build/signoff_release/road_tile). "top run"
is `signoff run signoff/road_matcher.toml` on run 11's top after its last
ECO, at commit cae3238, both in `make signoff` and with `--release`
(SIGNOFF PASS road_matcher, 31 checks; reports in build/signoff/road_matcher
and build/signoff_release/road_matcher). "run 11" in the last column is the
own script named there, on run 11's databases in `make signoff` at cae3238
(run 12).

| target | specification | measured | run |
|---|---|---|---|
| event interval, full occupancy | at most 200 cycles | 194 cycles | tile run and top run, bench `test=workload` |
| latency, last hit read to first candidate | at most 24 cycles | 18 cycles; the RTL asserts the bound in every run | tile run and top run, bench, `latency_bound` assertion |
| tile setup at 1.0 GHz, every mode, SS | no negative slack | +70.1 ps | tile run, `signoff` slack |
| tile hold, every mode and corner | no negative slack | +6.1 ps (FF) | tile run |
| tile slew, capacitance | Liberty and SDC limits | met at every pin | tile run, `signoff` electrical |
| tile cells | plan 26,000, ceiling 52,000 | 26,320 synthesized | tile run, `signoff` size |
| tile outline | 2:1 at 52%, die 8,630 to 8,970 um2 | 132.84 x 66.42 um die (8,823 um2) | tile run, `signoff` goals |
| tile clock | port registers near the mean | 314.9 ps mean insertion, 53.3 ps skew, port registers -22.5 ps at worst (SS), -13.6 ps (FF) | run 11, `make tile-clock` |
| tile IR drop, power | 0.6% | 0.31% (VDD), 6.58 mW in the workload | tile run, `signoff` ir and power |
| tile DRC, LVS, routing | clean | DRC passes in the 36 of 98 windows that the deck ran, LVS and routing clean | tile run |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels | tile run, top run |
| coverage | 90% of lines and branches | passes at both levels | tile run, top run |
| RTL bench | every run passes, under 40 s | every run passes at both levels (17 items at the top, 16 at the tile); 43 s of simulation in the tile run, over the 40 s | tile run, top run |
| top setup at 1.0 GHz, SS | no negative slack | +21.3 ps (func and capture; bist +27.8 ps) | top run, `signoff` slack |
| top hold, every corner | no negative slack | +9.6 ps (SS), +11.6 ps (FF), +21.0 ps (TT), every mode | top run, `signoff` slack |
| top slew, capacitance | Liberty and SDC limits | met at every pin, clock pins within 60 ps at TT | top run, `signoff` electrical and clocks |
| top IR drop, power | 1.8% | 1.75% on VSS, 1.29% on VDD; 142.1 mW in the workload at TT | top run, `signoff` ir and power |
| top DRC, LVS, routing | clean | routing check clean (0 router violations), DRC passes in the 336 of 1,680 windows that the deck ran, LVS passes (metal traced to the pins; the banks are black boxes) | top run, `signoff` routing, drc, lvs |
| top's own cells | plan 24,000 synthesized, ceiling 30,000 | 23,974 synthesized (`signoff` size passes) | top run, `signoff` size |
| top outline | rectangle at 53%, die 160,400 to 166,600 um2 | 839.21 x 197.37 um die (165,636 um2) | top run, `signoff` goals and placement |
| top clock | tiles and banks within 50 ps of the mean, port skew 50 ps | `clk`: tiles -35.8 to -18.8 ps from the top's mean at SS and +3.8 to +18.4 ps at FF, banks -23.2 to +29.4 ps (SS); `ring_clk`'s tiles -21.3 to -1.3 ps (SS) and +33.4 to +46.5 ps (FF); port skew within 50 ps (`signoff` clocks) | run 11, `make top-clock`; top run |
| scan | 32 chains within 2%, lockups at every clock or branch change | tile 4 chains of 1,228 to 1,229 flops with 78 lockup latches; top 32 chains of 1,469 to 1,471 flops, 171 lockup latches | run 11, `make tile-chains`, `make top-chains` |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 11's final netlists: 32 chains of 1,469 to 1,471 flops shifted through the TAP, BIST passing (status 0x0001) and reporting its planted fault at bank 5, address 77 (0x1357), no control output unknown after reset | run 11, `make final-sims` |
| flat timing | no negative slack | met in every mode at both corners: setup +26.0 ps (func and capture at SS), hold +3.6 ps (SS) and +6.3 ps (FF), shift hold +10.7 ps (FF); every driver annotated | run 11, `make top-flat` |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run; these
are of run 16's databases (the repaired RTL, not signed off), where the table
above is of run 11's.

<!-- figures: begin -->
| target | specification | measured | run |
|---|---|---|---|
| tile utilization | 52%, cells, taps and macros over the core | 52.1% of a 8,539 um2 core | `make tile-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from 6_final.odb of 2026-12-28 15:00 UTC |
| tile SLVT share | at most 25% of cells | 0.3% of 29,931 cells | `make tile-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from 6_final.v of 2026-12-28 15:00 UTC |
| tile scan chains | 4 chains, lengths within 2% | 4 chains of 1228 to 1229 flops, 0.08% apart | `make tile-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from road_tile.chains of 2026-12-28 20:12 UTC |
| tile core clock | port registers within 30 ps of the mean | clk: 315 ps insertion, 53 ps skew, port registers -22 ps (slow); 176 ps insertion, 32 ps skew, port registers -13 ps (fast) | `make tile-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from slow.txt of 2026-12-28 15:02 UTC |
| top utilization | 53%, cells, taps and macros over the core | 53.5% of a 161,176 um2 core, macros 79,013 um2 | `make top-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from 6_final.odb of 2026-12-28 19:22 UTC |
| top SLVT share | at most 25% of cells | 9.9% of 41,344 cells | `make top-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from 6_final.v of 2026-12-28 19:22 UTC |
| top scan chains | 32 chains, lengths within 2% | 32 chains of 1471 to 1473 flops, 0.14% apart | `make top-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from road_matcher.chains of 2026-12-28 19:51 UTC |
| top core clock | tiles' and banks' registers within 50 ps of the top's mean | clk: 838 ps insertion, 286 ps skew, tiles and banks at worst -49 ps (slow); 489 ps insertion, 133 ps skew, tiles and banks at worst -38 ps (fast) (miss) | `make top-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from slow.txt of 2026-12-28 19:29 UTC |
| latency, last hit word read to first candidate | at most 24 cycles | 18 cycles, the workload bench's last_read_to_candidate_cycles | `make top-figures`, commit 55c1757, 2026-12-28 20:35 UTC, from run.test=workload.log of 2026-12-28 19:31 UTC |
<!-- figures: end -->

## What is closed and what is open

Closed in this revision:

- Release 1.0 (run 12, at cae3238): `make signoff` passes with SIGNOFF
  PASS at both levels and every own script, and both `--release` runs
  pass. The top's sign-off run inside `make signoff` waits for the tile's,
  whose results its levels check reads.
- Both outlines are settled on the routed figures at the frozen RTL and
  derived in the specification (Sizes): the tile at 132.84 x 66.42 um, the
  top at 839.21 x 197.37 um, each inside the specification's die-area goal.
- The ECO's verdict reads the SDC again once the extraction is in, since
  the port budgets take the clocks' mean arrival when the file is sourced:
  on run 11's last ECO the first reading said hold -29.8 ps at FF and the
  second +11.6 ps, which is the order that sign-off uses.
- A slew miss that `repair_design` cannot see with the routed SPEF loaded
  (EST-0027) is mended by sizing its driver up (`slew_drivers.tcl`).
- The copied clock gate that run 11's tree step left without a clock
  (`u_binner/g_buffer[0].g_entry[0].u_low_gate.u_icg_copy5`) is traced to
  two copies placed at one point, of which the tree builder clocks only one
  ([runs/top_run13_gate_points.rst](runs/top_run13_gate_points.rst)). In
  release 1.0's databases the ECO joined the gate to its neighbours' leaf.
  After the release, `cts.tcl` gives every gate a point of its own, and the
  tree step fails on a clock pin on no net. Run 13 took the fix through
  `make signoff` at 40756ff to SIGNOFF PASS at both levels, with the ECO's
  join and the frozen check's exception gone.
- The top's mutant survivors 22 and 27 are worked
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)): 22 is proved
  equivalent under the drive that the top gives its tiles, and 27 moves
  some reads earlier, which the specification leaves free. Neither gets a
  bench check, and the bench is unchanged.
- Run 11's routed top meets `make top-clock` at both corners: `ring_clk`'s
  tiles lie -21.3 to -1.3 ps from the top's ring registers at SS and +33.4
  to +46.5 ps at FF (run 9b: up to +58.4 ps at FF). Run 16's does not (Open).
- Corner spacing after the ECO's held route, the trunk stages, and the
  clock-pin slew gate, as in earlier revisions (runs/top_run9b.rst).

Open. Each miss stands in [signoff/pending](signoff/pending):

- No layout of the present RTL. Run 16 ([runs/run16_signoff.rst](runs/run16_signoff.rst))
  is of the RTL before the last pairing repair, and the flow changes since
  then ([runs/run16_trials.rst](runs/run16_trials.rst)) have been tried on
  its databases only.
- Run 16's top fails sign-off's port skew of `clk` at SS: 26 of 462 port
  registers arrive more than 50 ps before the mean, the worst
  `u_hit_input.main_beat[83]` 57.2 ps early in bist (56.9 ps in func and
  capture). The ECO's port-skew step read a mean 55 ps later than sign-off,
  because it took late arrivals over the registers below the core root; it
  now measures as sign-off does, and its moves have not been routed.
- Run 16's top dropped 2.03% on VSS, whose bumps each covered one M9 strap of
  their rail. With the bumps midway between the rails' straps, sign-off's ir on
  the same top reads 1.72%, worst at `clkbuf_leaf_129_clk_core_root_net`
  among the banks, 0.08 points under the share.
- Run 16's own scripts: `make top-clock` fails, with `ring_clk`'s tiles 0
  to 3 at +55.3 to +56.0 ps from the top's ring registers at FF (bound 50
  ps; -9.2 to -32.4 ps at SS). The ECO's clock balance now also sizes the
  first trunk stage kept, which predicts +48.2 ps on run 16. `make top-flat`
  fails on hold: -4.5 ps at SS in every mode, on
  `u_rank_merge/g_land[0].g_entry[*].stored_entry[39]` (the last ECO now
  keeps 25 ps of hold margin), and -27.8 ps at FF in shift on D inputs of
  tile 7's configuration registers fed from `ring_clk` registers
  (`u_tile_7/u_config.cfg_*`), which the top's sign-off reads only through
  the tile's views. No fix for the second is in place. Until these pass,
  release 1.0 and run 13 stand for the RTL before the repairs only.
- The top's mutant survivors 27, 94 and 111 of the repaired RTL have no new
  check or proof yet ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The pairing reads 8-bit event numbers, so a run of 256 lost events on one link
  (or a multiple of 256) pairs events 256 numbers apart (doc/interface.rst,
  Event pairing). The bench tests runs of up to 200.
- The bench's weak points, as found while writing the tests for the repairs:
  the core resets in the middle of traffic in `resets` phases 1, 5 and 6 are not
  given to the model, so the bench accepts any outcome for the events offered
  partly before them; `crossing`'s two configurations are equal in tile 2, so a
  bind fault confined to that tile cannot show; only the snapshot offsets 13 to
  22 ns separate a capture that moves from one that stays; the apply after a
  broadcast is tested with address 0x04 only.
- The bench's twelve runs take about 40 s together on a loaded machine (38 to
  49 s measured through `signoff`), around the 40 s that sign-off asks for.

- A from-scratch `make signoff` in one go has not been made, at the release
  commit or at 40756ff. Run 12's build steps were current by their stamps,
  run 11, which built its databases from a clean clone, had its ECO made
  again at bcaa79a after fixes, and run 13's build folder began from run
  11's tile and placed top. Run 14, a `make signoff` from an empty build folder at
  40756ff, has its tile signed off (SIGNOFF PASS in `make signoff` and with
  `--release`) and its top routed with 0 violations. Its last ECO left hold
  at FF -1.98 ps on one scan path between the core reset synchronizer's two
  stages (`u_core_reset.u_sync.q` SI), where runs 11 and 13 closed; the
  top's sign-off and the own scripts on it have not run
  ([runs/run14_from_scratch.rst](runs/run14_from_scratch.rst)). Hold repair
  may not buffer that net, since it is a synchronizer's kept first-stage net,
  so the top's ECO now gives such a scan input a buffer of its own on its
  branch. In run 16's ECO the step buffered five such SI pins, and sign-off's
  slack check passes on its result. Run 16 began as one `make signoff` from
  an empty build folder; the tile's steps and sign-off ran in it, and after
  the ECO's clock-slew fault its top's ECO, last ECO, sign-off run
  (`--record`) and own scripts were run by make target in the same order.
- Global route's estimate puts the register clock pins 38 ps (FF) to 59 ps
  (SS) later than the extraction, by different amounts on different
  branches (runs/top_run11.rst), so the routed top loses up to 34 ps of the
  hold that global route left and leans on the ECO. Scaling the estimate's
  layer capacitance by 0.7 brings the mean within about 10 ps; it has not
  been tried in a build. The tree step also leaves 43 register clock pins
  over 100 ps after the mean (the reader's `bc_hit` registers), which the
  ECO moves.
- The banks' timing and power rest on a typical-only Liberty with doubled
  derates, and their cells in the GDS are empty (the kit has no SRAM
  layout).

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
