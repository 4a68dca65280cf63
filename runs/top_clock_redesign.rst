Run 6: both outlines settled, the tile rebuilt, the top on a new tree
=====================================================================

Run 6 rebuilt the tile from its floorplan at the settled outline and the top
from synthesis on the new tile's views, with the clock tree of
``runs/top_tree_trials.rst``, repair at global route and an ECO that repairs
against the flow's SDC. The RTL is frozen at commit ac5904f.

Tile
----

The tile's outline is now 132.84 x 66.42 um (a core of 242 rows by 2,420
sites, 8,539 um2), derived in the specification (Sizes). Built through its
ECO at commit 474fed3 on the current scripts (floorplan to GDS in about 55
minutes at 8 threads):

============================  ===================  ===================
figure                        run 5's tile         run 6's tile
============================  ===================  ===================
die                           131.76 x 65.88 um    132.84 x 66.42 um
utilization (make figures)    52.7% (miss)         51.8%
setup, SS                     +78.1 ps             +66.6 ps
hold, FF                      +4.0 ps              +6.1 ps
IR drop (limit 0.8%, 0.6%)    0.32%                0.32%
power in the workload         6.67 mW              6.63 mW
clk insertion, skew (SS)      314 ps, 68 ps        312 ps, 60 ps
============================  ===================  ===================

Its first whole sign-off (``signoff run signoff/road_tile.toml``) passed 28
checks and failed ``exceptions``::

    fail paths: 1 of 9 exceptions match no path in any mode: set_max_delay at constraints/road_tile/scan.sdc:30

The stitch orders each chain by placement, and in this build all four chains
start on a ``clk`` flop, so the bound from ``scan_in`` into ``ring_clk``
matched nothing. The top's ``--early`` check failed the same way on its own
``scan.sdc``, since the tile's views no longer have a ``ring_clk`` check on
any ``scan_in``. Both levels now bound every path from ``scan_in`` by the
ring period outside shift (commit 73b7f0f); ``--early`` passes at both
levels, and the second whole run of the tile failed only on the pending row
that the fix made stale (commit 5f320b8).

Top placement
-------------

Three tries stopped or went wrong before the tree step, each on a cause that
the old outline had not shown:

1. ``DPL-0036`` on 23 buffers. With ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 10%
   exported for the whole flow, the resize step after global placement put
   1,631 buffers in 445 nets. The margins now apply to the repair after the
   tree and after global route only (commit afb731c).
2. ``DPL-0036`` on 13 buffers again, in the stitch's legalization. Repair
   places buffers along long nets, and where a net crosses a tile they land
   on it, here 4 to 30 um inside tile 0's and tile 1's west edges, out of the
   legalizer's 27 um reach. ``off_macros.tcl`` now wraps
   ``detailed_placement`` in every hook of the top so that such cells step to
   the nearest side first (365 and then 287 cells on this placement;
   commit d212715).
3. The tree step ran (below), but global routing was still overflowing in
   iteration 20 of 30, all of it at the two ends of the merge strip
   (congestion reports at iterations 5, 10 and 15: 2,540, 1,766 and 1,504
   overflowing edges, 80% of them at x = 250 to 300 um, y under 25 um or over
   175 um). The layout picture showed the strip full at both ends and empty
   in the middle. Global placement had spread the strip's members over its
   middle at about 40% density; the detailed placer then moved 6,140 of them
   by more than 20 um, from the middle to the ends (average displacement
   8.7 um, HPWL +33%). Run 5's placement legalized its strip in place. With
   the regions removed before legalization, the same global placement
   legalized at 0.1 um average displacement and +1% HPWL, and the strip's
   middle kept its 40%. The fences now hold only during global placement
   (``fences_off.tcl``, commit 3d365ac).

The tree step on placement 3
----------------------------

On the third placement (the one with the crowded strip ends) the new tree
step gave, against run 5:

=====================================  =============  ==================
figure                                 run 5          run 6, placement 3
=====================================  =============  ==================
clock gates after copying              124            866
tree builder's delay buffers (clk)     239            210
gate-trim buffers                      53             316
tiles against the top's mean (clk)     -52 ps         +52 to -13.5 ps, 2 stages
hold endpoints, buffers inserted       2,245, 5,863   1,739, 3,990
setup after the tree step's repair     not recorded   -189.4 ps, 82 endpoints
=====================================  =============  ==================

The setup miss is a skew of 237 ps between two merge registers
(``u_rank_merge/head_valid[3]`` launched from ``clkbuf_leaf_83`` at 988.9 ps
behind four long-wire buffers, ``sel_mask[17]`` captured from
``clkbuf_leaf_116`` at 752 ps early). The tree builder's register tree still
spans the die from the clock port, with long-wire repeaters between its
levels, and six delay buffers (about 200 ps) ahead of it. Of the 3,539 hold
buffers left under the name ``hold*``, 918 feed the merge, 707 the input
ports' buffers and 399 the glue behind them, 437 the binner and 399 the hit
input registers.

Placement 4: the tree step and global route
-------------------------------------------

With the fences off before legalization (placement 4, commit 3f0277d: the
first legalization moved cells by 0.1 um on average, the stitch's by 0.0 um),
the tree step and global route gave:

=====================================  =============  ===================
figure                                 run 5          run 6, placement 4
=====================================  =============  ===================
clock gates after copying              124            584
tree builder's delay buffers (clk)     239            104
gate-trim buffers                      53             261
tiles against the top's mean (clk)     -52 ps         +57.0 to -8.4 ps, 2 stages
tiles against the mean (ring_clk)      -38 ps         +46.0 to +13.3 ps, 1 stage
hold buffers at the tree step          5,863          225 (RSZ-0064, below)
global route overflow                  0, 1 extra     0, 1 extra iteration
                                       iteration
setup after global route's repair      not repaired   0.0 ps (59 endpoints mended)
hold buffers at global route           not repaired   571, hold +10.0 ps
=====================================  =============  ===================

The tree step's hold repair stopped early (``RSZ-0064 Unable to repair all
hold checks within margin``) at -111.3 ps on ``u_hit_input.skid_beat[130]``,
an input register fed from ``hit_keep[2]`` through its port buffer: the
reference register of the port budget is a merge register clocked at 785 ps
(early), and the skid register 929 ps, behind a gate copy and two buffer
levels that the tree builder still puts under every copied gate, and behind
eight delay buffers (233 ps) ahead of the core root. Its TNS fell from
-30,975 to -987 ps there, and global route's repair, with routed parasitics
estimated, met hold at its 10 ps margin with 571 more buffers. So the top
carries about 800 hold buffers against run 5's 5,863, and detailed routing
started with setup and hold met at global route.

Left open at this point: the tree builder still builds two levels under each
gate copy and balances them with a delay chain at the root, the input
registers land after the mean instead of 20 ps before it, and 261 copies were
trimmed as early. Trials of the tree's construction on run 6's placement are
recorded apart.

Routed top and its ECO
----------------------

Detailed routing ended with 0 violations after 7 passes in 39 minutes
(run 5: 197 left after 64 passes in 1 h 19 min), 717,495 um of wire. The
flow's routed top (``results/base``), timed by ``mode_timing.tcl`` in the
flow's session, the clock report and flat timing scripts run outside make,
and one ``signoff run`` at commit 0a927a9 through a copy of the
configuration that names ``results/base``:

=====================================  ========================  ===================
figure                                 run 5 after its ECO       run 6 without ECO
=====================================  ========================  ===================
setup, SS (signoff)                    +9.3 ps                   met in every mode
hold, SS / TT / FF (signoff)           -38.5 / ... / -23.9 ps    -12.2 / -7.5 / -26.6 ps
slew over the limit at SS              119 pins                  22 pins
port skew, SS                          65 ps                     62 ps
IR drop VDD / VSS (limit 1.6%, 1.8%)   1.66% / 1.61%             1.26% / 1.68%
utilization (make figures)             53.8%                     53.2%
own cells routed                       35,976                    35,703
flat func setup SS, hold FF            -2.2, -23.9 ps            -28.8, -39.1 ps
flat shift hold SS, FF                 -44.5, -34.5 ps           -42.4, -52.3 ps
=====================================  ========================  ===================

The FF hold misses are 95 endpoints from ``u_spine_bc_1`` into
``u_tile_2/bc_hit`` and its neighbours: after routing the clk trunk's west
leg reaches tiles 0 to 3 37 ps after the east leg reaches tiles 4 to 7
(pins 555 against 518 ps at SS), where the estimate at the tree step had
them equal, so the west tiles' registers land 40 ps after the mean. The
banks land 54 to 80 ps before it. Sign-off's crossings check listed the
ring node's gate copies (``u_icg_copyN``) as 7 unlisted crossings; the
crossing entry now names them, not yet confirmed by a run.

``make top-eco`` first repaired against the flow's SDC (205 hold buffers,
216 cells added, 8 buffers without loads removed: hold +11.0 ps at SS and
+5.0 ps at FF, 3 slew misses), routed 1,347 nets again (0.5 um neighbours)
and stopped in pin access::

    [ERROR DRT-1231] Pin u_binner/g_buffer\[11\].g_entry\[0\].upper_q$_DFFE_PP_/SE does not have access point

Its result, written anyway, read hold -51.3 ps at FF with that route
unfinished. The second try, with the retry on the pins that the router
names, stopped on the same pin, rerouted its cell's and neighbours' nets,
and was then killed by the kernel when the machine ran out of memory
(openroad at 29.5 GB beside a sign-off run). Whether the pin is blocked by a
cell that the ECO placed beside it was not checked.

Final-netlist simulations on run 6's netlists (``make final-sims`` with
``TOP_SIGNED`` set to ``results/base``): the tile and the top scan runs
pass, and so do the BIST run (passing without a fault, and reporting the
planted fault at +fault=5,77,13) and the four-state run.
