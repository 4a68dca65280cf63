Top: the merge in its own strip, fifth build (run 5)
=====================================================

The top was rebuilt from synthesis at commit 2e17e1b on the views of the tile
after its ECO (``tile_eco.rst``), with the RTL frozen at commit ac5904f. The die
is 820.31 x 196.29 um, as in run 4. What changed against run 4
(``top_second_route.rst``) is the placement of the merge and the routing
settings; the clock-tree hook is the same.

Diagnosis carried over from run 4
---------------------------------

Run 4 fenced ``u_rank_merge`` with the first spine stage into 100 x 42 um at
the spine's west end. Counted on its tree-step database, the nets whose pins
span a vertical cut inside the 42 um band were:

==========  =====================  ==========================
cut, x um   nets across the band   of them the merge's own
==========  =====================  ==========================
250         1,896                  1,227
300         1,190                  643
322         1,836                  1,045
345         756                    (under 20)
==========  =====================  ==========================

The merge's own nets, not the spine's buses, filled the band where the global
route had overflowed (x = 317 to 330 um), and lowering the derating of M4 and
M6 to clear that overflow had only moved the shortage into detailed routing.

Changes
-------

* ``macro_place.tcl``: the merge and the first spine stage are fenced into the
  merge strip west of the tile array, 37.3 x 181.7 um (x = 235.9 to 273.1 um,
  y = 7.3 to 189.0 um). A first try kept stage 0 alone in its old 100 x 42 um
  region; the global placer diverged there (GPL-0307, "overflow is low and
  increasing") at iteration 190, so stage 0 joined the merge.
* ``region_adopt.tcl`` (new, ``PRE_DETAIL_PLACE_TCL``): the resize step's
  buffers that stand inside a fence join its group before legalization. Without
  it one BUFx16f at (262.8, 39.2) um in the strip had no legal site within the
  legalizer's reach (DPL-0036). 621 cells joined ``merge_strip``, 573
  ``spine_middle`` and 407 ``west_pins``.
* ``global_route.tcl``: the platform's 25% derating on every layer again; the
  tree's non-default rules still come off every clock net (387 nets).

Placement and tree
------------------

With the merge in the strip, the same count on the placed database gives 374
nets at x = 250 um (128 of them the merge's), and 439 at x = 322 um against
1,836 before. In the placement picture (``doc/images/road_matcher_placed_merge_strip.png``, run 5)
the merge fills most of the strip's height, densest about the spine's axis.

The tree step (22.4 min, of which the post-tree hook 21.9) found 2,245 hold
endpoints and inserted 5,863 hold buffers (4,106 in run 4); hold then met the
flow's 10 ps margin. Setup in the flow's SDC missed at 19 endpoints, worst
-156.9 ps into ``u_tile_6/scan_in[2]``, a scan link that the flow's SDC times
at 1.0 GHz and the sign-off modes do not (shift runs at 100 MHz; the other modes
hold it false). Own cells after the tree: 35,471 and 10,040 tap cells.

Global route
------------

No overflow after one extra iteration, 10.4% of the tracks used (M2 20.0%,
M4 14.9%), in 3 min 38 s on 8 threads.

Timing at global route, per sign-off mode (``mode_timing.tcl`` on
``5_1_grt.odb``, global-route parasitics, one corner and mode a session):

=======  ============  ============  ============  ============
mode     setup SS      hold SS       setup FF      hold FF
=======  ============  ============  ============  ============
func     -63.0 ps      -11.1 ps      +73.1 ps      -16.3 ps
shift    +3,659.7 ps   -11.1 ps      +3,824.6 ps   +1.1 ps
capture  -63.0 ps      -11.1 ps      +73.1 ps      -16.3 ps
bist     -41.3 ps      -11.1 ps      +73.1 ps      -15.7 ps
=======  ============  ============  ============  ============

The worst setup paths end on clock-gate enables (binner and event table),
whose gates are clocked about 450 ps before the registers that launch into
them; the worst one runs through an INVx1 driving 18.1 fF at a 285 ps slew.
The worst hold path runs from ``u_bank_8`` to a reader register. These are left
to the ECO on the routed database.

Detailed route
--------------

The detailed route took 1 h 19 min on 8 threads (peak 28.7 GB). Violations by
pass: 14,785, 2,817, 1,934, 260, 197, 192, then 175 to 224 until the last of
the 64 passes, which left 197:

=======================  =====  ====================================
violation                count  where
=======================  =====  ====================================
M5 metal spacing         62     VSS strap end against a signal wire
M5 end-of-line spacing   45     VSS strap end
M5 end-of-line keep-out  30     VSS strap end
M3 metal spacing         30     signal via against a north tile
M4 metal spacing         30     signal via against a north tile
=======================  =====  ====================================

All 197 lie at the north row's edge (y = 128.10 to 128.25 um). The tiles' ports
are M5 pins on their spine edge. Under the north row, whose tiles are mirrored,
the top's VSS M5 straps run up to an M6 VSS strap 0.15 um below the tiles' edge
(y = 127.81 to 128.10 um), while over the south row's edge the straps begin
1.06 um clear of it. Where a pin stands over a strap, its wire has no room to
turn: the router either ran it against the strap's end or dropped a via stack
against the tile's own obstruction. The grid script, not the routing settings,
makes this, so it is mended on the routed database (below) and belongs in
``pdn.tcl`` for the next build.

Timing of the routed base at each corner and mode (``mode_timing.tcl`` with
the flow's SPEF):

=======  ============  ============  ============  ============
mode     setup SS      hold SS       setup FF      hold FF
=======  ============  ============  ============  ============
func     -11.6 ps      +5.1 ps       +173.3 ps     -26.7 ps
shift    +3,702.5 ps   -18.3 ps      +3,846.8 ps   -8.9 ps
capture  -11.6 ps      +5.1 ps       +173.3 ps     -26.7 ps
bist     -11.6 ps      +5.1 ps       +173.3 ps     -26.7 ps
=======  ============  ============  ============  ============

Setup came out 51 ps better than at global route. The shift-only hold misses
at the slow corner end on two reader registers' scan inputs
(``u_reader/bc_hit[61]`` -18.3 ps, ``bc_hit[35]`` -3.0 ps) and, by 0.09 ps, on
the first stage of the ring's waiting synchronizer. The flow's extraction read
323 pins over the 320 ps slew limit, most of them behind event-table, merge
and bank 1 nets that the global route's skipped repair never buffered.

ECO on the routed top (``make top-eco``)
----------------------------------------

The ECO works on the routed base against the func mode's constraints, with
the flow's SPEF at both corners. A first try stopped 7 min 40 s into its
detailed route:

::

   [ERROR DRT-1231] Pin u_rank_merge/g_land\[3\].g_entry\[5\].stored_entry\[8\]$_DFF_P_/SE does not have access point

That flop's scan-enable wire had not been touched; a new cell beside it took
its access. The ECO now also routes again the nets of every cell within 2 um
of a new or changed cell (``ECO_NEIGHBOUR_REROUTE``), and trims the straps
named above. The second try, on 8 threads (peak 30.6 GB):

=====================================  ==========================================
step                                   result
=====================================  ==========================================
before                                 setup -11.55 ps (SS), hold -26.59 ps (FF),
                                       323 slew misses
straps under the north row             244 cut back to 1 um short of the edge,
                                       244 M5-M6 vias taken off; 92 nets of the
                                       route's violations routed again
clock-pin slew                         61 nets over 50 ps at SS split behind 112
                                       BUFx4; the 12 banks' clock buffers BUFx4
                                       to BUFx12f
repair (before routing)                setup +12.60 ps, hold +5.08 / +5.02 ps,
                                       98 slew misses left
cells                                  485 added (269 hold, 112 clock, 90 wire,
                                       14 slew buffers), 19 resized
detailed route                         15,352 nets again; 18,145, 1,446, 904,
                                       50, 8, 3, 3, 0 violations by pass,
                                       41 min 49 s
routed and extracted                   setup +12.32 ps (SS), +175.91 ps (FF);
                                       hold -13.96 ps (SS), -23.88 ps (FF);
                                       131 slew misses; 1 clock net over 60 ps
=====================================  ==========================================

The route closed, but rerouting a third of the nets moved their parasitics:
hold, repaired to +5 ps on the flow's estimates, read -24 ps once extracted,
and the slew misses grew back. ``eco_status.txt`` fails on hold, slew and
the one clock net. A second round on the extracted result, with fewer nets
routed again, is the next step. The 55 slew misses left in ``u_bank_1`` sit
on one net that the repair did not buffer, and have not been looked at yet.

The make job of this try was terminated while its detailed route ran, most
likely by a pattern kill meant for another job; the ECO's own session went on to write ``6_1_fill.odb`` and its
status, and the final report and GDS were then made from it with the recipe's
own commands.

Own checks on the ECO's result
------------------------------

Flat timing (``make top-flat``: both levels' final netlists with every tile
copy's SPEF in one ``sta`` session, one corner and mode a session). Its first
reading, func setup -163.2 ps, was a scan link from ``scan_lockup_26_5``
through ``u_tile_6/scan_in[2]``, which the SDC bounds by the ring period at the
tile's pin; in the flat session that pin is hierarchical and ended no path,
so the script now sets the same bound through the 32 tile ``scan_in`` pins.

=======  ============  ============  ============  ============
mode     setup SS      hold SS       setup FF      hold FF
=======  ============  ============  ============  ============
func     -2.2 ps       -20.0 ps      +175.9 ps     -23.9 ps
shift    +3,702.4 ps   -44.5 ps      +3,846.8 ps   -34.5 ps
capture  -2.2 ps       -20.0 ps      +175.9 ps     -23.9 ps
bist     -2.2 ps       -20.0 ps      +175.9 ps     -23.9 ps
=======  ============  ============  ============  ============

::

   func, SS, setup
   u_rank_merge/g_land[3].g_entry[3].u_gate.u_icg/ENA   1247.20 1249.39   -2.19 (VIOLATED)
   func, FF, hold
   u_spine_trk_0.q[63]$_DFF_P_/SI                        525.40  501.52  -23.88 (VIOLATED)
   u_rank_merge/g_land[3].g_entry[2].stored_entry[4]$_DFF_P_/D  630.63  614.55  -16.08 (VIOLATED)
   shift, SS, hold
   u_cand_output.cand_data[52]$_SDFF_PN0_/SI             941.01  896.51  -44.50 (VIOLATED)
   u_reader/bc_hit[61]$_DFF_P_/SI                        946.95  916.74  -30.21 (VIOLATED)
   u_tile_3/u_config.u_request_sync.meta$_DFF_P_/D       926.61  909.94  -16.67 (VIOLATED)

The session counted 3,050 open outputs (the tree builders' dummy loads, now
counted apart) and 2 drivers without parasitics (``wire16478/Y``,
``wire16646/Y``), which it fails. The tiles' own registers show in flat timing
only: in shift the two request synchronizers of tiles 2 and 3 miss hold by
16.7 ps, set by the top's clk and ring_clk arrivals at those tiles.

Clock report (``make top-clock``, slow corner): clk registers 779.9 to
1,133.8 ps (mean 867.6 ps); the tiles' registers 32.5 to 67.9 ps before the
mean (the east column's over 50 ps), the banks from 165.3 ps before to 8.8 ps
after it. The ECO's BUFx12f in place of each bank's BUFx4 is the likely
cause of the banks' early clocks; the tree step had chosen each bank's net
by the timing of its paths, not by its arrival. The report also counts 66 tile output pins
without parasitics in its ORFS session, which flat timing does not see; the
cause is not found.

Final-netlist simulations (``make final-sims``) pass: the tile's chains, the
top's 32 chains entered through the TAP (flush and a shifted pattern), BIST
passing and reporting its planted fault at bank 5, address 77, and the
four-state run. The chain description first failed on the ring request
synchronizer, whose two stages the ECO's hold repair had joined through seven
BUFx2; ``scan_chains.tcl`` traced only four buffers deep and now traces
sixteen. ``make scan-in-proof`` passes on both final databases.

Own figures (``make figures``): utilization 53.8% of the 156,646 um2 core
(target 53%, miss); SLVT 11.3% of 35,976 cells; 32 chains of 1,469 to 1,471
flops (0.14% apart); latency 18 cycles.

Whole sign-off
--------------

``signoff run signoff/road_matcher.toml -j 10 --record`` on the ECO's result
(report in build/signoff/road_matcher, figures in ``runs/signoff.csv``), with
the tile's whole run of commit 96428ba for ``levels``:

::

   SIGNOFF FAIL road_matcher (not signed off): 18 passed; failed: gatesim, equiv,
   rtl, crossings, routing, drc, levels, goals, record; open: ir, slack, clocks,
   electrical; not applicable: antenna, rebuilt, faults

Each of the nine failed checks failed only on its own pending row, which
nothing failed under any more ("remove the row"): the gate-level runs,
equivalence with the tiles' scan inputs held, the RTL comparison, crossings,
routing, DRC (on 332 of the die's 1,660 windows; 317,156 markers in 18 rules
that stock blocks also break are not judged), levels, goals and the record
pass. Those rows are gone. Open, with their rows:

==========  ===============================================================
check       figure
==========  ===============================================================
slack       setup met everywhere (+9.3 ps); hold -38.5 ps (shift, SS,
            ``scan_in[5]`` to a binner scan input, 18 endpoints), -14.0 ps
            (func, SS, 9), -23.9 ps (func, FF, 105)
clocks      port skew 65.0 ps at SS (``u_hit_input.main_beat[70]``, 2 of 462
            port registers; 50 ps allowed); clock-pin slew met
electrical  slew at 119 pins at SS, worst 0.398 ns behind one BUFx16f that the
            ECO put before 98 event-table loads; 55 pins in ``u_bank_1``
ir          1.656% on VDD, 1.615% on VSS against 1.6%, between the banks
==========  ===============================================================

Power in the workload is 141.1 mW. The run took about 50 min on 10 cores,
DRC the longest at 45 min.

Not done for run 5
------------------

``make handoff`` was started after the sign-off run and stopped at once: its
prerequisite ``final`` found the tile's stage stamps changed (they hash every
tile SDC file since commit 99793f1, after the tile's databases were built) and
began the tile's flow again. It had rewritten the tile's ``1_synth.odb`` and
``2_1_floorplan.odb`` from the unchanged netlist before it was stopped; the
tile's routed, ECO and signed-off databases are untouched. The next tile build
runs from the floorplan, and the hand-off views of run 5 were not written.
Nor were the next ECO round or a ``make signoff`` from a clean checkout.

The strap trim now also runs after pdngen (``post_pdn.tcl``, sharing
``strap_trim.tcl`` with the ECO). Tried on run 5's synthesized netlist through
the floorplan in a scratch folder, it cut the same 244 straps (VSS now ends at
y = 127.25 um under the north row) and ``check_power_grid`` found VDD and VSS
connected; no build has been routed with it yet.
