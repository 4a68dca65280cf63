Run 15: make signoff on the repaired RTL, from an empty build folder
====================================================================

Run 15 lays the repaired design out in a fresh clone with build/ a link to an
empty folder. The tile was built first at commit 19b03e6, whose tile inputs
equal those of every later commit (its shift mode leaves ``scan_en`` free). The
top's repaired RTL makes node 0 take a ring byte only while ``ring_in_ready`` is
high, starts the apply hold only at an apply, keeps the counter capture still
across a core reset, decides events more than eight apart by waiting, and
treats the first hit event after a core reset apart.

``make signoff`` started at 679058a and was stopped in the top's tree step:
CI's early check then found the top's shift mode giving ``scan_en`` an input
delay of 0, which sign-off does not accept (``fail input_delay/shift: scan_en:
[0, 0] ns as written at SS (max above 0)``). At 4048626 ``scan_en`` keeps the
scan inputs' 40% budget, and the top is built again from synthesis by ``make
top-final top-eco top-eco-last``, since the constraints are inputs of every
stage. The tile's steps were current by their stamps and ran nothing.

Times (UTC, 28 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
tile: synthesis to fill and GDS                 04:31 to 05:29  58 min
tile: ECO, chains, clock                        05:29 to 05:41  12 min
top: views, synthesis to placement              05:41 to 05:50  9 min
tile: ``signoff run -j 4`` at 679058a           05:41 to 06:12  31 min
top: first try, stopped in the tree step        05:41 to 06:37
tile: ``signoff run -j 4 --record`` at db2ea43  06:17 to 06:48  31 min
tile: ``signoff run --release``                 06:49 to 07:18  29 min
top at 4048626: synthesis to placement          06:37 to 06:47  10 min
top: tree step                                  06:47 to 07:30  43 min
top: global route                               07:30 to 07:45  15 min
top: detailed route                             07:45 to 08:41  56 min
top: fill, extraction, GDS                      08:41 to 08:52  11 min
top: ECO                                        from 08:52
==============================================  ==============  ========

The tile
--------

The tile's RTL is unchanged, and its database comes out as run 14's did. The
ECO found nothing to repair::

    before slow setup 69.71 ps hold 28.10 ps
    before fast setup 245.08 ps hold 6.88 ps
    routed slow setup 69.71 ps hold 28.08 ps
    routed fast setup 245.09 ps hold 6.87 ps

In the shift mode, sign-off now times ``scan_en`` to all 4,990 SE pins
(9,980 setup and hold items). From ``build/signoff/road_tile/timing/shift``,
the worst of them:

=========  ======================  =====================================
corner     setup (10 ns period)    hold
=========  ======================  =====================================
SS         +8,268 ps               +35.5 ps (``u_decode/lane_time_high[22]``)
FF         +8,764 ps               +22.7 ps (same pin)
=========  ======================  =====================================

Its input delay is the core ports' 600 ps, so the tile leaves the top 9.4 ns
of the shift period for the spine.

The tile's first sign-off run, at 679058a, failed only its record check, on
the two figures that the free ``scan_en`` moves: 35,156 timed endpoints
against 30,166 recorded, and 7 exceptions against 8 (the case analysis that
shift no longer sets). The run at db2ea43, with the bench's new tests, wrote
the new figures to runs/signoff.csv and passed every other check::

    SIGNOFF PASS road_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +69.7 ps at SS, hold +6.9 ps at FF, 6.73 mW in the workload (the
bench's workload run changed) and 145,548 um of wire. ``signoff run --release``
on the same tile, in the checkout at 4048626 with those figures in
runs/signoff.csv (the files of 243414c that the tile's run reads), passes as
well::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top
-------

In the first try, synthesis gave 24,387 cells of the top's own (run 14:
23,974), under the ceiling of 30,000, and the placed top met setup in func at
SS by +4.1 ps with ideal clocks (``make top-timing TOP_TIMING_STAGE=place``),
on the core reset synchronizer's path to ``hit_ready``, as in earlier runs. No
path of the new pairing logic was among the worst.

The top built again at 4048626 places as the first try did (func +4.1 ps at SS,
hold +1.2 ps at FF with ideal clocks), and ``signoff run --early`` on the
placed database passes its constraint and tap checks (78,795 timed endpoints,
30 exceptions). Global route ends with 0 overflow and 793,088 um. The tree step
added 4,554 hold buffers and global route 473 more for 430 endpoints, and
left setup in func at SS at -95.1 ps (TNS -2,140 ps, ``make top-timing
TOP_TIMING_STAGE=grt``); shift met setup by 3,687 ps and hold by 10.0 ps at
FF. The worst path runs from lockup latch ``scan_lockup_4_5`` to the SI pin of
``u_binner/g_buffer[2].g_entry[0].low_q[3]``, a half cycle from the latch's
falling edge. The stitch clocks that latch from the leaf of the reader's
``bc_hit`` registers (``clknet_leaf_112_clk_core_root_net_regs``), which the
tree step leaves about 445 ps after the capturing flop's clock at SS. That leaf
is among the late ones that the ECO moves toward the mean.

Detailed routing ends with 0 violations and 720,755 um of wire. The ECO's first
reading of the extracted top, in the flow's own constraints, is::

    before slow setup -60.46 ps hold -0.23 ps
    before fast setup 131.22 ps hold -10.34 ps
    before slew violations 7 capacitance 0

against run 14's -6.2 ps of setup and -19.2 ps (SS) and -11.2 ps (FF) of
hold. The routed top, drawn by ``flow/road_matcher/picture.py`` from its
6_final.def, is ``doc/images/road_matcher_routed_run15.png``: the same
floorplan as run 11's, banks west, the merge in its strip, and the tiles in two
rows about the spine.

The ECO's repair session, before its route, reads::

    repaired slow setup 4.54 ps hold 20.08 ps
    repaired fast setup 131.22 ps hold 11.41 ps
    repaired slew violations 0 capacitance 0

and its new step for scan inputs that hold repair may not reach gave four
synchronizers' second-stage SI pins a buffer each (``u_ring_node``'s request,
quiet and acknowledge synchronizers and ``u_ring_reset``), which then read
+22.8 to +26.1 ps with the new buffers unrouted::

    scan input u_ring_node.u_request_sync.q$_DFF_P_/SI: 22.80 ps, buffer scan_hold_1
    scan inputs given a hold buffer: 4

These are the session's estimates; the routed and extracted result had not
come out when this record was written.

Not yet run on the repaired top: the ECO's route sessions and verdict, the last ECO, the
top's sign-off, flat timing, the clock report, the final-netlist simulations,
the scan-input proof and the hand-off. The tile's sign-off figures at the
top's sign-off will be those above; the top's own record figures will move
(timed endpoints, exceptions and cells at least) and need ``--record``.
