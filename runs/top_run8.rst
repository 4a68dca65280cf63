Run 8: the ECO's route in sessions, banks at the mean, and a misjudged move
==========================================================================

Run 8 rebuilt the top from run 7's placement (``3_place.odb``) through the
tree step, global and detailed route and the ECO, on run 6's tile, at
commit cd23bac (the tree step's script as read at 02:42 UTC: bank window,
trunk spacing, input lead 20 ps; the ECO's configuration as read when the
ECO started: margins 20 ps setup and 12 ps hold, input lead 10 ps). It
answers three findings on run 7: the ECO's second route, the early banks and
the west tiles' late clock. It is a trial: its tile is run 6's, and its
results are not the release's.

The ECO's route in sessions
---------------------------

Run 7's ECO stopped on DRT-0218 whenever a net held during one detailed
route was freed for a second in the same session. A test on run 6's routed
tile (``runs.csv``, ``eco_sessions_tile_test``) showed that the same nets,
written out and routed in a new session, route clean. The top's ECO now
repairs, legalizes and global-routes in one session (``eco.tcl``, which
writes ``eco_0.odb``), runs each detailed route in a session of its own
(``eco_route.tcl``: free the nets named by the last session, hold the rest,
route, write ``eco_routed.odb`` and a verdict of done, again or failed), and
fills, extracts and judges in a last one (``eco_finish.tcl``).

On run 8::

    rerouted nets 8106, 8094 of them as neighbours of changed cells
    session 1: 29744 nets held as 548417 special boxes
               35 violations on 22 nets after 20 passes (M2: 23 end-of-line
               keep-out, 7 spacing, 4 shorts, 1 end-of-line spacing)
    session 2: 22 nets freed, 37932 held; 0 violations, no DRT-0218;
               antenna check clean; verdict done

The make recipe ran one session only, since ``ECO_ROUTE_SESSIONS`` was set
in the flow's configuration and not in ``road_matcher.mk``; the second
session was run by hand with the same command (fixed in 4cb61cf).

Banks at the mean
-----------------

The tree step chose each bank's clock net for slack alone, and run 7's
banks 6 to 9 and 11 came out 73 to 102 ps before the mean. Each bank now
takes the best of its sixteen nearest nets whose clock lands within 30 ps
of the mean at the tree step. Routed (make top-clock's script, slow corner)
every bank lies within 42 ps of the mean (-41.5 to +1.7 ps). On run 8 the
best slack lay near the mean anyway: for bank 4 the nets 45 to 139 ps early
gave -107 to -190 ps before repair, those within 10 ps -62 to -75 ps.

Trunk spacing and the west tiles
--------------------------------

The trunk's nets took double spacing after the tree (23 nets). Routed, the
west tiles' ``clk`` pins still arrive 22 to 30 ps after the east ones
(530.7 and 539.0 ps against 508.0 and 509.8 ps at the slow corner; run 7:
24 to 33 ps). The spacing is not the cause; it is not found.

``ring_clk``'s tiles came out 24.6 to 52.5 ps before the top's ring
registers (tile 7 over the clock report's 50 ps), where the tree step's
balance had estimated 13.1 ps: the estimate misjudges the trunk against the
register tree by 25.6 ps on ``ring_clk`` and 9.0 ps on ``clk``. The tree
step now adds that bias (f879658).

Timing of the routed top before the ECO
---------------------------------------

The ECO's own reading (flow SDC, both corners in one session): setup -13.9
ps at SS, hold -14.4 ps at FF, 17 slew misses. Flat timing on run 6's tile:
func setup -38.7 ps at SS (``hit_keep[1]`` into ``u_hit_input.events_open[1]``),
func hold -22.5 ps at FF (into tile 2's broadcast inputs), shift hold
-50.4 ps at FF and -42.3 ps at SS (every tile's request synchronizer; the
tile of run 9 takes more hold margin there).

The ECO's repair and its port-skew move
----------------------------------------

The repair reached setup +20.4 ps and hold +13.5 ps at SS, hold +12.0 ps at
FF, with 3 slew misses. After the route and extraction the last session
read setup +2.7 ps at SS, but hold -75.3 ps at SS and -58.9 ps at FF, 7
slew misses and 12 clock nets with a pin over 60 ps at SS. A single-corner
report of the worst hold path (``u_cand_output.cand_data[54]``, scan input)
at the slow corner::

    wire17066/Y (BUFx6f_ASAP7_75t_SL)           23.1   767.7   net17065, 35.5 fF, slew 68.1
    clkbuf_leaf_114_clk_core_root_net_regs/Y   140.6   908.2
    u_cand_output.cand_data[54]/CLK                     909.1
    slack (VIOLATED)                                    -51.3

The ECO's port-skew step had moved that leaf onto ``net17065``, the output
of a long-wire buffer of the tree's repair, for a predicted +4.6 ps from
the mean. The session times a moved pin without wire, so the repair saw no
problem; routed, the net carried 35.5 fF and the leaf took 140.6 ps. A
moved cell now takes only a net driven by a tree buffer of x12 or up
(64c8666).

The last session's endpoint list also names ring input paths short of
hold (``u_ring_node.packet_address[0]``, -29.9 ps) without their corner; at
the slow corner alone the same path meets by 59.3 ps, and the fast corner
was not reported alone. Sign-off, one corner at a time, judges (below).
