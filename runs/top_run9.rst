Run 9: a new tile, the tree with the routed bias, and the ECO in sessions
=========================================================================

Run 9 is the closing build of this revision. It was built in a clean clone
of the repository whose ``build/`` was empty but for run 6's tile results
(copied in so that the tile's unchanged steps could be skipped; every tile
step's stamp changed with the tile's SDC, so the tile was rebuilt from
synthesis). Its steps are those of ``make signoff``, run one by one so that
the top's detailed route did not overlap run 8's ECO on the same machine,
and the ECO's route sessions were started by hand after two faults in the
first (below). The commits that each step read are named with it.

The tile (commit 8c20c7c)
-------------------------

Flat timing on run 7 found the first stage of every tile's request
synchronizer short of hold in shift (-37.7 ps at FF in tile 2, where the
tile alone met it by 17.4 ps): ``clk`` and ``ring_clk`` are one clock in
shift, but they reach a tile over two trees of the top, and the late
arrival of one led the early arrival of the other by up to 59.6 ps at FF
(94.3 ps at SS). A first try gave every crossing between the two clocks
100 ps more hold uncertainty; the tree step's hold buffers went from 2,462
to 5,416 (+9.3% cell area against +4.2%) and the try was stopped in its
detailed route. Only the synchronizers had been short, so the second gives
their first stages 80 ps of hold uncertainty at the clock pin (the fast
corner's skew and 12 ps to spare). On run 6's routed tile, in shift at FF,
that moves the request synchronizer's first stage from +17.4 to -54.6 ps
for the repair and leaves the second stage at +32.4 ps.

=================================  ===================  ===================
figure                             run 6 tile           run 9 tile
=================================  ===================  ===================
hold buffers at the tree step      2,462                2,470
hold buffers at global route       212                  328
detailed route                     37.7 min, clean      40.0 min, clean
ECO                                sized, routed        nothing to change
setup at SS, hold at FF            +66.6 / +6.1 ps      +62.5 / +7.3 ps
``signoff``                        PASS, 29 checks      PASS, 29 checks
``make tile-clock``                port registers       port register -35.4
                                   +16 ps               ps at SS (limit 30)
=================================  ===================  ===================

The tile's own clock report fails on one register (``u_store/g_active[6].crossing_q[2]``,
35.4 ps before the mean at SS, against the project's 30 ps): the tile's tree
is the stock builder's, and it came out differently on the new netlist. Sign-off's
own port-skew check on the tile passes (50 ps).

The top's tree step (commit f879658)
------------------------------------

The top was synthesized, placed and clocked anew on the new tile's views.
The balance of the tiles against the top's registers now adds the bias that
run 8 measured between the tree step's estimate and the routed top (9.0 ps
on ``clk``, 25.6 ps on ``ring_clk``), and stopped at one stage on ``clk``
and two on ``ring_clk``. The banks took nets within 30 ps of the mean. The
synchronizers' inner nets were kept from repair (20 nets). The tree step
took 35.1 minutes and inserted 4,489 hold buffers (run 8: 957); global route
inserted 380 more, ended without overflow, and left one setup miss:

    u_binner/g_buffer[2].g_entry[0].low_q[0]/SI   -152.7 ps (SS, flow SDC)

Its scan input comes from a lockup latch on a leaf of the register tree
(``clkbuf_leaf_110_clk_core_root_net_regs``) that the tree builder hung 300
um from its branch, behind ten long-wire buffers of the clock repair: its
24 registers sat 237 ps after the mean. Sizing cannot mend a clock. The
ECO now moves any leaf or gate whose registers lie more than 150 ps from
the mean as it moves the port registers' (commit a0e2cab); on the global-
routed database, with placement parasitics, that move took the top from
-122.0 ps to +14.7 ps of setup and kept hold at +9.0 ps. Detailed routing
ended clean in 39.8 minutes.

The ECO
-------

Commit dc76558 for the repair session, b96a5ef for the route sessions.
The repair session read, before it changed anything::

    before slow setup -111.96 ps hold -21.61 ps
    before fast setup 126.64 ps hold -10.85 ps
    before slew violations 24 capacitance 0

It moved seven clock cells (five port-register leaves and gates from -32 to
-38 ps to within a predicted 14 ps of their targets, the outlier leaf from
+227.4 ps and a long-wire buffer's four registers from +157.5 ps), added
3,210 cells and resized 66, and read setup +21.0 ps and hold +20.2 ps at SS
and hold +10.7 ps at FF, with 3 slew misses. 19,945 nets were freed for
the route, 19,925 of them as neighbours of changed cells.

The first route session stopped at once: the synchronizers' inner nets and
their inverter are dont_touch, and holding them needs their pins off
(ODB-0372, then ODB-0370 on the inverter). ``held_wires.tcl`` now lifts
the marks while it holds and puts them back (8091cde, b96a5ef); the route
sessions were then run by hand from the first, with the recipe's commands.

The route sessions and the last violations
------------------------------------------

With the marks handled, the first route session held 20,176 nets and routed
the 19,945 freed ones; after 20 passes it stood at 27 violations on 29
nets. The second session freed those 29 (40,153 held) and left 6, and the
third routed clean (verdict done). The last session then read, after fill
and extraction::

    routed slow setup 15.97 ps hold 16.12 ps
    routed fast setup 188.67 ps hold -1.48 ps
    routed slew violations 0 capacitance 0

``make top-eco-last`` (commit 4e7e361) runs the same scripts once more on
that result with no clock moves, no setup or slew margin and a hold margin
of 5 ps: it added six hold buffers (FF hold -1.48 to +5.46 ps in its
session), and its one route session routed them clean with 40,106 nets
held. It was run by hand with the recipe's commands while run 9's sign-off
run read the ECO's result, so its final copies were left out.

Sign-off
--------

``signoff run signoff/road_matcher.toml -j 8`` on the ECO's result (the
clone at commit b96a5ef's sign-off files; 3,052 s for drc)::

    SIGNOFF FAIL road_matcher (not signed off): 24 passed; failed: crossings,
    routing, drc, clocks, electrical, record; open: slack

- slack: setup met in every mode (+18.2 ps at SS); hold -1.5 ps at FF on
  one scan input (``u_track_input.skid_beat[34]``), in func, shift and
  capture.
- electrical and clocks: met (slew, capacitance, clock-pin slew, port
  skew); each failed only on its stale pending row from run 7.
- crossings: one entry of the crossing list named a ring-clock lockup latch
  ahead of a tile's scan_in, which run 9's stitch does not have ("matches no
  crossing"); the entry is gone (94e56f9).
- routing and drc: 787 corner-spacing violations in the routing check (248
  on M2, 533 on M3, 6 on M4) and 234 M2.S.6 plus 494 M3.S.6 markers in the
  336 windows that the deck ran. 705 of the 787 lie between a net that the
  ECO routed and one that it held as special boxes, 78 between nets that
  its repair did not touch. The held route does not see them. One case
  read from the final DEF (``_0066_`` held, ``_3929_`` routed by the ECO,
  at 224.916, 90.009 um on M2)::

      _0066_  M2 ( 224865 90027 ) ( 224901 * )           held, box x 224856..224910
      _3929_  M2 ( 224937 89991 ) RECT ( -19 -9 -14 9 )  router's patch, x 224918..224923

  The held segment's box is the wire's own (width 18 nm, half-width
  extension), and the router put a patch on the new wire whose corner lies
  8 nm across and 18 nm below the held wire's, 19.7 nm apart against the
  deck's 20 nm (M2.S.6): the router does not hold its patches and wires to
  corner spacing against special shapes. Runs 6 and 7, routed without a
  held ECO, passed the routing check. A held route needs a check of its
  own new shapes against the held ones, and their repair, before the nets
  are given back.
- record: the figures differ from run 5's recorded ones (outline, area).
- passed: lock, size, structure, design, frozen, coverage, grid, bench,
  parasitics, corners, placement, power (142.1 mW in the workload at TT),
  macros, lvs, equiv, exceptions, constrained, sdc, ir (1.03% VDD, 1.49%
  VSS against 1.8%), gatesim, rtl, mutants, levels, goals.

A run of slack, clocks, electrical, crossings and routing on the last ECO's
result (a scratch copy of the sign-off file naming ``eco_last/6_final.*``,
same commit): slack, electrical and clocks met in every mode and corner,
each failing only on its stale pending row; crossings on the same stale
entry; routing on 794 corner-spacing violations (248 on M2, 540 on M3, 6 on
M4), the ECO's 787 and seven more from the last ECO's route.

The project's own scripts on the ECO's result
---------------------------------------------

- ``make top-clock``: ``clk`` meets (tiles within 10.3 ps of the mean at SS,
  banks within 40.1 ps), ``ring_clk``'s tiles 40.4 to 55.4 ps late at SS and
  84.9 to 95.4 ps at FF (the balance's bias from run 8 did not repeat).
- ``make top-flat``: func, capture and bist hold -3.4 ps at FF (tile 2's
  track inputs), bist setup -1.2 ps at SS, shift hold -19.6 ps at FF at the
  tiles' acknowledge synchronizers behind the late ``ring_clk``; the request
  synchronizers, short by up to 50.4 ps on run 8, now meet.
- ``make final-sims``, ``scan-in-proof`` and ``handoff`` ran on the flow's
  result before the ECO (the step list went on after the first route
  session stopped) and have not run on the ECO's; ``figures`` failed there.

After the last ECO (``make top-clock`` and ``make top-flat`` on its
result): the clock report is unchanged; flat timing reads func, capture and
bist hold -3.4 ps at FF (three tile track inputs), bist setup -0.4 ps at SS,
shift hold -19.6 ps at FF at the acknowledge synchronizers, and func and
capture setup +5.3 ps at SS.

``make final-sims`` on the last ECO's netlists (with run 9's tile): scan
shift through all 32 chains entered through the TAP (1,469 to 1,471 flops),
the tile's 4 chains, the BIST passing (status 0001) and reporting its
planted fault at bank 5, address 77 (status 1357), and the four-state run,
all pass.
