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

![Routed top of run 17 after its ECO (flow/road_matcher/picture.py on the ECO's final DEF): twelve banks west, the merge in its strip, eight tiles in two rows about the spine](doc/images/road_matcher_routed_run17.png)

**Release 1.0 is commit cae3238 (tag v1.0)**, of the RTL frozen at
ac5904f. At that commit `make signoff` gives SIGNOFF PASS at both levels
(road_tile 29 checks, road_matcher 31 checks), every own script passes, and
`signoff run ... --release` passes at both levels (run 12,
[runs/release_1_0.rst](runs/release_1_0.rst)), on run 11's databases
([runs/top_run11.rst](runs/top_run11.rst)). Run 13 at 40756ff passed the
same way with a repaired clock-gate placement
([runs/top_run13_signoff.rst](runs/top_run13_signoff.rst)).

Since the freeze the top's RTL has been repaired for failing cases, each
named in its commit and tested by the bench: node 0 took a ring byte offered
while `ring_in_ready` was low, a broadcast to another address opened the
apply hold, losses of events on one link shifted the pairing, the rest of an
event cut by a core reset opened an event with any number, and a core reset
during a snapshot handshake reloaded the counter capture. Each link's next
expected number now decides the pairing, and the rest of an event cut by a
core reset is dropped at the pin registers (doc/interface.rst, Event pairing
and Resets). No reset touches the streams' position records, since a `trst_n`
low during or just ahead of a core reset used to clear them and let the rest of
a cut event pair 256 events apart; the bring-up now sets them with a
`bist_mode` pulse through the TAP (doc/integration.rst, Reset and bring-up). The shift mode of both levels leaves `scan_en` free, so that
sign-off times the enable tree against the 10 ns shift period. The tile's RTL
did not change. The tile's constraints give the first stages of its two
configuration synchronizers the clocks' 30 ps setup uncertainty beside
their 124 ps of hold uncertainty at their clock pins
(constraints/road_tile/tile.sdc).

**The present design is not signed off.** Run 19
([runs/run19_tile.rst](runs/run19_tile.rst)) rebuilt the tile from an empty
build folder with the present constraints, and the tile passes sign-off
(`signoff run --record`: SIGNOFF PASS road_tile, 28 checks) and the release
bars (`signoff run --release`: SIGNOFF PASS road_tile, 29 checks). Its layout
differs from run 16's tile from global placement on, and no top has been
laid out with it. Run 18
([runs/run18_signoff.rst](runs/run18_signoff.rst)) laid out the present RTL
with `make signoff` in a clean clone at 733135e, with run 16's tile (laid
out under the constraints before the setup uncertainty above). The
top's ECO ended with hold -2.35 ps at FF in the flow's constraints, and its
last ECO failed: one net kept a spacing violation against a VDD strap
through all its route sessions, and setup came out at -8.2 ps at SS. On
that result, sign-off's IR check passes (VDD 0.96%, VSS 1.02%, run 17:
1.92% on VDD) and its clocks check passes, `make top-clock` passes (run
17: `ring_clk` +59.7 ps at FF), and setup fails (-8.1 ps). The full top
sign-off and the other own scripts were not run on run 18. Run 17
([runs/run17_signoff.rst](runs/run17_signoff.rst)) laid out the RTL before
the position-record repair (976fd2c); its last ECO's result passed 29 of
the top's sign-off checks and failed IR drop on VDD, and flat timing, the
final-netlist simulations, the scan-input proof and the hand-off passed
on it. The open items stand in [signoff/pending](signoff/pending). The top
rows below are of run 17 unless a row names run 18.

## Targets and results

Figures are from the run named beside them; the run records are in
[runs/](runs/), and every open item stands in [signoff/pending](signoff/pending)
with its figure. "tile run" is `signoff run signoff/road_tile.toml --record`
on run 19's tile at cabec2a (SIGNOFF PASS road_tile, 28 checks). "top run" is `signoff run signoff/road_matcher.toml` inside `make
signoff` on run 17's top after its ECO, with the bench and cases of 9a180a9,
on the RTL before 976fd2c. "last ECO" is the same command with `--only
slack,clocks,electrical,routing,ir` on run 17's last ECO's result at c975dfe.
"run 18" is `signoff run --only slack,clocks,ir,routing` and `make
top-clock` on run 18's last ECO's result at c455c32, which `make
top-eco-last` failed. The own scripts of the last column ran on run 17's
databases unless the row names run 18.

| target | specification | measured | run |
|---|---|---|---|
| event interval, full occupancy | at most 200 cycles | 194 cycles | tile run and top run, bench `test=workload` |
| latency, last hit read to first candidate | at most 24 cycles | 18 cycles; the RTL asserts the bound in every run | tile run and top run, bench, `latency_bound` assertion |
| tile setup at 1.0 GHz, every mode, SS | no negative slack | +75.0 ps | tile run, `signoff` slack |
| tile hold, every mode and corner | no negative slack | +6.1 ps (FF) | tile run |
| tile slew, capacitance | Liberty and SDC limits | met at every pin | tile run, `signoff` electrical |
| tile cells | plan 26,000, ceiling 52,000 | 26,320 synthesized | tile run, `signoff` size |
| tile outline | 2:1 at 52%, die 8,630 to 8,970 um2 | 132.84 x 66.42 um die (8,823 um2) | tile run, `signoff` goals |
| tile clock | port registers near the mean | port skew 12.1 ps (SS) against 50 ps | tile run, `signoff` clocks |
| tile IR drop, power | 0.6% | 0.31% (VDD), 6.41 mW in the workload | tile run, `signoff` ir and power |
| tile DRC, LVS, routing | clean | DRC passes in the 36 of 98 windows that the deck ran, LVS (metal traced to the pins) and routing clean | tile run |
| mutants | 85% of 30, 70% of 20 in control | tile 28/30 and 19/20; top 29/30 and 19/20 (survivors 27 and 111, [runs/mutant_survivors.rst](runs/mutant_survivors.rst)) | tile run; top: `.ci/run` at c455c32 |
| coverage | 90% of lines and branches | every line and branch passes sign-off's 90% at both levels (top 99.9% and 99.7%) | tile run; top: `.ci/run` at c455c32 |
| RTL bench | every run passes, under 40 s | every run passes at both levels; the runs took 42 s (c455c32) and 43 s (b374375) in CI, each beside a layout run (miss; sign-off notes it and passes) | `.ci/run` at c455c32 and b374375 |
| top setup at 1.0 GHz, SS | no negative slack | run 17: +9.3 ps, every mode; run 18: -8.1 ps on `hit_valid` to `u_hit_input.events_open[1]` (miss) | last ECO; run 18, `signoff` slack |
| top hold, every corner | no negative slack | +18.1 ps (SS), +13.5 ps (FF), +22.5 ps (TT), every mode | last ECO, `signoff` slack |
| top slew, capacitance | Liberty and SDC limits | met at every pin, clock pins within 60 ps at TT | last ECO, `signoff` electrical and clocks |
| top port skew | 50 ps on `clk` | 45.9 ps (SS, bist), 0 of 466 port registers over | last ECO, `signoff` clocks |
| top IR drop, power | 1.8% | run 18: 0.96% on VDD, 1.02% on VSS (run 17: 1.92% on VDD); 144.4 mW in the workload at TT (top run) | run 18, `signoff` ir; top run, power |
| top DRC, LVS, routing | clean | routing check clean (0 router violations), DRC passes in the 336 of 1,680 windows that the deck ran, LVS passes (metal traced to the pins; the banks are black boxes) | top run, `signoff` routing, drc, lvs |
| top's own cells | plan 24,000 synthesized, ceiling 30,000 | 24,095 synthesized, 22,281 placed without buffers and ties (`signoff` size passes) | top run, `signoff` size |
| all cells placed | about 223,000 | 220,657 | top run, `signoff` levels |
| top outline | rectangle at 53%, die 160,400 to 166,600 um2 | 839.21 x 197.37 um die (165,636 um2) | top run, `signoff` goals and placement |
| top clock | tiles and banks within 50 ps of the top's mean | run 18: `clk`'s tiles -10.2 to +10.6 ps (SS) and +9.3 to +20.4 ps (FF), banks -10.4 to +37.4 ps (SS); `ring_clk`'s tiles -10.7 to +13.2 ps (SS) and +41.5 to +49.3 ps (FF) (run 17: +59.7 ps at FF, miss) | run 18, `make top-clock` |
| final-netlist scan, BIST and four-state runs | pass, and fail with bank and address | all pass on run 17's final netlists: 32 chains shifted through the TAP, BIST passing and reporting its planted fault at bank 5, address 77, no control output unknown after reset | run 17, `make final-sims` |
| flat timing | no negative slack | met in every mode at both corners: setup +9.3 ps (SS), hold +12.3 ps (SS) and +5.6 ps (FF), shift hold +11.3 ps (SS) and +9.7 ps (FF); every driver annotated | run 17 after the last ECO, `make top-flat` |

The rows below are written by `make figures` from the project's own scripts
(`scripts/figures.py`, `scripts/readme_figures.py`), each with its run; these
are of run 17's databases after its ECO; run 19's tile rows, from `make
tile-figures` at cabec2a, are in [runs/run19_tile.rst](runs/run19_tile.rst).
The top core clock row reads
"(miss)" because `make top-clock` fails on `ring_clk`, which the row does
not print.

<!-- figures: begin -->
| target | specification | measured | run |
|---|---|---|---|
| tile utilization | 52%, cells, taps and macros over the core | 52.1% of a 8,539 um2 core | `make tile-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from 6_final.odb of 2026-12-28 15:00 UTC |
| tile SLVT share | at most 25% of cells | 0.3% of 29,931 cells | `make tile-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from 6_final.v of 2026-12-28 15:00 UTC |
| tile scan chains | 4 chains, lengths within 2% | 4 chains of 1228 to 1229 flops, 0.08% apart | `make tile-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from road_tile.chains of 2026-12-29 07:22 UTC |
| tile core clock | port registers within 30 ps of the mean | clk: 315 ps insertion, 53 ps skew, port registers -22 ps (slow); 176 ps insertion, 32 ps skew, port registers -13 ps (fast) | `make tile-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from slow.txt of 2026-12-29 04:16 UTC |
| top utilization | 53%, cells, taps and macros over the core | 53.4% of a 161,176 um2 core, macros 79,013 um2 | `make top-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from 6_final.odb of 2026-12-29 06:36 UTC |
| top SLVT share | at most 25% of cells | 9.6% of 40,874 cells | `make top-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from 6_final.v of 2026-12-29 06:36 UTC |
| top scan chains | 32 chains, lengths within 2% | 32 chains of 1470 to 1472 flops, 0.14% apart | `make top-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from road_matcher.chains of 2026-12-29 07:05 UTC |
| top core clock | tiles' and banks' registers within 50 ps of the top's mean | clk: 833 ps insertion, 290 ps skew, tiles and banks at worst -38 ps (slow); 483 ps insertion, 135 ps skew, tiles and banks at worst -28 ps (fast) (miss) | `make top-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from slow.txt of 2026-12-29 06:43 UTC |
| latency, last hit word read to first candidate | at most 24 cycles | 18 cycles, the workload bench's last_read_to_candidate_cycles | `make top-figures`, commit 9a180a9, 2026-12-29 07:27 UTC, from run.test=workload.log of 2026-12-29 06:45 UTC |
<!-- figures: end -->

## What is closed and what is open

Closed in this revision:

- `road_tile:sdc:uncertainty/shift`: the clock pins of the tile's
  synchronizer first stages take the clocks' 30 ps for setup with their
  124 ps for hold, in shift and in the flow's mode, and the tile built
  with it passes sign-off, `--record` and `--release` (run 19). The
  tile's ECO runs the detailed route only when it has rerouted a net.
- IR drop at the top: the bank grid's halo is now 1.0 um, under the rows'
  1.08 um, and the rows beside the banks keep their M2 to M5 vias. On run
  18's last ECO result sign-off reads VDD 0.96% and VSS 1.02% (run 17:
  1.92% on VDD).
- The tiles' clocks at the top: the ECO's balance sizes each side's branch
  buffer with the common delay stages, and `make top-clock` passes on run 18
  (`ring_clk`'s tiles +41.5 to +49.3 ps at FF; run 17: +59.7 ps).
- The tile passes sign-off with the present bench (run 18, `--record`, and
  run 19 on the rebuilt tile).
- Release 1.0 (run 12, at cae3238) and run 13 (40756ff): `make signoff`
  passes with SIGNOFF PASS at both levels and every own script, on the RTL
  before the repairs.
- The tile of the present RTL passes sign-off in `make signoff` and with
  `--release` (run 17, at 9a180a9).
- The top's port skew of `clk` now passes (41.2 ps at SS; run 16: 57.2 ps),
  with the ECO's port-skew step measuring the mean as sign-off does.
- Flat timing passes in every mode at both corners on run 17 (run 16: hold
  -4.5 ps at SS and -27.8 ps at FF in shift). In shift it no longer checks
  the D inputs of scan flops, which take SI alone while SE is high.
- Mutant 94 of the top is caught by a reworked phase of the `mixed` run, which
  puts a waiting pair into every write-buffer entry of every bank as a flush
  lands in a read cycle. Survivors 27 and 111 are worked with measurements
  in [runs/mutant_survivors.rst](runs/mutant_survivors.rst) and get no check,
  since no stimulus within the specification shows them at the ports.

- Every ECO that the layouts have had is a scripted stage of the build
  (`make tile-eco`, `make top-eco`, `make top-eco-last`), so no ECO script or
  patch stands outside it and none is needed by hand; no metal-only change
  has been made. Release 1.0's ECOs ran at bcaa79a.

Open. Each miss stands in [signoff/pending](signoff/pending):

- Run 18's top: the ECO left hold -2.35 ps at FF, and the last ECO's hold
  repair, which is given no setup margin (flow/common/eco.tcl), took setup
  to +0.44 ps before its route. Its route then kept one M3 spacing
  violation (`net30376` against a VDD strap) through all 14 sessions, so
  neither a repair session nor the router's check followed: sign-off's
  routing check reads 791 corner-spacing violations besides it, and setup
  -8.1 ps at SS on
  `hit_valid` to `u_hit_input.events_open[1]`; the ECO counted 7 slew
  pins. The full top sign-off, `--record`, flat timing, the final-netlist
  runs, the scan-input proof and the hand-off have not run on a layout of
  the present RTL ([runs/run18_signoff.rst](runs/run18_signoff.rst)).
- The bench: the twelve runs with the new reset phases took 42 to 43 s in
  CI, beside a layout run, against the 40 s target; `resets` grew from 19
  to 109 us of simulated time.
- The detailed router's memory: run 18's ECO route peaked at 45.8 GB at 10
  threads, on a machine of 47 GB (a 14-thread route was killed). The top's
  flow steps now take 10 threads.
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
- A from-scratch `make signoff` in one go has not been made since run 16.
  The tile was rebuilt from an empty folder in run 19, alone; the top has
  not been laid out with that tile, and run 18's top holds run 16's tile.
- Global route's estimate puts the register clock pins 38 ps (FF) to 59 ps
  (SS) later than the extraction, by different amounts on different
  branches (runs/top_run11.rst), so the routed top loses hold that global
  route left and leans on the ECO.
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
| `make top-eco-last` | a second, small ECO on the ECO's result for the last setup, hold and slew misses (no clock moves, hold margin 25 ps, setup margin 10 ps, for the difference that flat timing and sign-off read, slew 5% under the limit), run after every ECO; its result is the top that sign-off and the hand-off read |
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
