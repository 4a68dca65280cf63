Run 16: the repaired design from an empty build folder, on 14 threads at the top
==============================================================================

Run 16 lays the repaired design out again in a fresh clone of main with
build/ a link to an empty folder, since the machine's earlier build folders
(run 15's among them) were gone. ``make signoff`` started at fa8d1fa; the
clone was moved to 53318dd before the top's first step, so that the top's
flow steps ran on 14 threads (``TOP_CORES``) and flat timing on 4
(``TOP_CHECK_CORES``). No input of a tile or top stage changed between the
two commits.

Times (UTC, 28 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
tile: synthesis to fill and GDS (8 threads)     14:14 to 14:53  39 min
tile: ECO, chains, clock                        14:53 to 15:02  9 min
tile: ``signoff run -j 4`` in ``make signoff``  15:02 to 15:22  20 min
top: views, synthesis to placement              15:02 to 15:09  7 min
top: tree step                                  15:09 to 15:37  28 min
top: global route                               15:37 to 15:45  8 min
top: detailed route                             15:45 to 16:08  23 min
top: fill, extraction, GDS                      16:08 to 16:15  7 min
top: ECO, first try (failed its verdict)        16:15 to 17:25  70 min
top: last ECO, first try (stopped)              17:25 to 17:30
top: ECO at 55c1757                             17:31 to 18:36  65 min
top: last ECO                                   18:36 to 19:27  51 min
==============================================  ==============  ========

On 14 threads the top's detailed route took 23 minutes (run 15, on 8: 56)
and its tree step 28 (43). The ECO's first held route rose to 41.7 GB
(about 30 GB on 8 threads), so nothing else ran beside the top's ECO.

The tile
--------

The tile's inputs are those of run 15, but its database came out slightly
different (setup +73.2 ps at SS before its ECO, run 15's +69.7 ps; the cause
was not looked for). The ECO read, and left as it was::

    before slow setup 73.18 ps hold 28.99 ps
    before fast setup 246.16 ps hold 5.58 ps
    routed slow setup 72.29 ps hold 28.99 ps
    routed fast setup 246.16 ps hold 5.58 ps

The tile's sign-off run inside ``make signoff`` passed against the recorded
figures::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with setup +72.3 ps at SS, hold +5.6 ps at FF, 35,156 timed endpoints,
145,540 um of wire and 6.734 mW in the workload. ``make tile-clock``: 4,605
registers, 314.9 ps mean insertion, 53.4 ps skew, port registers -22.1 ps at
worst (SS); ``ring_clk`` -11.5 ps at worst.

The top, up to its route
------------------------

The tree step added 3,012 hold buffers (run 15: 4,554). Global route ended
with 0 overflow, and detailed routing with 0 violations and 720,657 um of
wire. The ECO's first reading of the extracted top, in the flow's own
constraints::

    before slow setup 0.11 ps hold -13.05 ps
    before fast setup 140.43 ps hold -12.48 ps
    before slew violations 12 capacitance 0

against run 15's -60.46 ps of setup.

The ECO's first try, and the fault it showed
--------------------------------------------

The ECO's repair session split the one register clock net over 50 ps at SS
with loads of its own, ``clknet_leaf_101_clk_core_root_net_regs`` (11
loads), into two groups, each behind a BUFx4. The routed result passed
setup (+18.9 ps at SS), failed hold at FF (-6.6 ps) and one slew pin, which
are the last ECO's to mend, and failed the clock-pin slew at the typical
corner, which it is not: the five pins of ``clkslew_12_1_net24098`` read
62.6 to 74.3 ps against sign-off's 60 ps. Read at the typical corner on the
ECO's database, that buffer drove four lockup latches at x = 349 um, a flop
at x = 287.6 um and the tree builder's INVx13 dummy load ``clkload89`` at
x = 306 um, from x = 332 um: the split had halved the loads sorted by x at
the middle of their count, between two flops 0.1 um apart, and had moved
the dummy load behind the new buffer. ``make top-eco`` failed, and the last
ECO, which splits no clock net, would have left the miss for sign-off.

The fix (55c1757, ``flow/road_matcher/eco.tcl``) cuts each group at the
widest gap between neighbouring loads among the cuts that keep both sides
within the group size, and leaves the dummy loads on their net. The ECO ran
again from the routed top; its split gave 10 loads behind two buffers, and::

    repaired slow setup 6.18 ps hold 20.05 ps
    repaired fast setup 140.43 ps hold 0.52 ps
    scan inputs given a hold buffer: 5
    routed slow setup 17.54 ps hold 8.32 ps
    routed fast setup 138.66 ps hold -6.94 ps
    routed slew violations 1 capacitance 0
    PASS clock_nets_over_slew_typical 0

The step for scan inputs gave the SI pins of ``u_ring_node``'s quiet and
settling synchronizers and ``u_core_reset``'s synchronizer a buffer, two of
them twice (a second buffer on a pin that still read short after the
first). The ECO added 3,112 cells, resized 280 and routed 19,601 nets again.

The last ECO
------------

The last ECO mended the hold and slew misses (hold margin 15 ps, setup 10
ps, slew 5%)::

    repaired slow setup 10.50 ps hold 15.18 ps
    repaired fast setup 138.66 ps hold 8.36 ps
    routed slow setup 3.22 ps hold 1.53 ps
    routed fast setup 136.99 ps hold 8.38 ps
    routed slew violations 0 capacitance 0

with the route clean after six sessions. Its repair reached only 8.4 ps of
the 15 ps hold margin at FF, and the route took setup at SS from 10.5 to
3.2 ps and hold at SS from 15.2 to 1.5 ps: both are thin, and sign-off's
reading is the one that counts.
