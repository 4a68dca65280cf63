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
