Run 11: make signoff from a clean clone, and where the routed top loses its hold margin
=======================================================================================

Run 11 is ``make signoff`` in a clean clone whose ``build/`` began empty, at
commit 154fb57 (the sign-off runs beside the own scripts, the ECO's slew
gate), on eight threads a flow step. The machine had been replaced since
run 10, so every stage ran from synthesis. The clone was brought to
f779287 while the top was in global route; that commit added a diagnosis
target and changed no file that a running or later step of the run reads
(the ECO's scripts, constraints and stamps are those of 154fb57).

Times (UTC, 26 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
tile: synthesis to GDS, ECO, chains, clock      18:04 to 19:20  1 h 16
  of which detailed route                                       51.0 min
tile: ``signoff run`` (beside the top's build)  19:20 to 19:53  33 min
top: synthesis to placement                     19:21 to 19:30  9 min
top: tree step                                  19:30 to 20:15  44.8 min
top: global route                               20:15 to 20:25  10.4 min
top: detailed route                             20:25 to 21:19  53.7 min
top: fill, extraction, GDS                      21:19 to 21:30  11 min
top: ECO                                        from 21:30      (below)
==============================================  ==============  ========

The tile
--------

Same scripts as run 10's tile; the result differs from run 10's by a few
picoseconds (the run is repeatable at a fixed thread count on one
machine, and this is another machine). ``signoff run
signoff/road_tile.toml -j 4`` inside ``make signoff``::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with setup +70.1 ps, hold +6.1 ps, 6.58 mW, cell area 4,419.9 um2, die
8,823.2 um2. ``make tile-clock`` passes: ``clk`` 4,605 registers, 314.9 ps
mean insertion, 53.3 ps skew, port registers -22.5 ps from the mean at SS
(limit 30 ps); ``ring_clk`` 388 registers, 17.8 ps skew, port registers
-11.9 ps.

The top to the routed database
------------------------------

The tree step balanced the register tree to a mean late arrival of 896.9
ps and inserted 4,047 hold buffers (run 10: 4,722); global route ended
without overflow (788,500 um), mended 7 setup endpoints and inserted 303
hold buffers. Detailed routing ended clean (0 violations, 717,838 um). The
ECO's first session read the routed top (``eco.txt``)::

    before slow setup -5.86 ps hold -15.07 ps
    before fast setup 156.72 ps hold -23.68 ps
    before slew violations 17 capacitance 0

Global route had left hold at +10 ps (its margin), so the routed top lost
up to 34 ps of hold at FF between the estimate and the extraction.

Where the hold margin goes (``make top-hold-drift``)
----------------------------------------------------

``scripts/top/hold_endpoints.tcl`` wrote every hold endpoint under 40 ps
in func mode, at global route (``estimate_parasitics -global_routing``) and
on the routed top (its SPEF), one corner a session, and
``scripts/top/hold_drift.py`` split each endpoint's change. The same pair
was first run on run 11's tile (global route against routed, FF): slack
moved -9.1 to +9.2 ps there, clocks 8 to 19 ps earlier, data 2.5 ps faster
at the median.

On the top, for the 9,350 endpoints in both tables at FF (ps):

==================  ======  ======  ======  ======  ======
change              min     p10     median  p90     max
==================  ======  ======  ======  ======  ======
slack               -40.2   -3.0    -0.6    +1.8    +56.9
data path           -475.1  -6.9    -5.2    -3.4    +435.0
capture clock       -67.1   -43.4   -37.5   -33.8   -10.3
launch clock        -443.8  -34.5   -28.8   -25.6   +405.5
==================  ======  ======  ======  ======  ======

(the extremes of data path and launch clock are endpoints whose worst
path changed its start). At SS, for 525 endpoints, the clocks arrive 58.8
(capture) and 64.9 ps (launch) earlier at the median and slack moves -32.2
to +17.4 ps. The worst endpoints after routing:

- at FF, top scan inputs between registers on different leaves, such as
  ``u_cand_output.cand_data[50]/SI`` from ``cand_data[16]`` (-23.7 ps, 36.0
  ps lost: the launch clock came 55.9 ps earlier, the capture clock 28.7
  ps), and the spine's broadcast registers from the reader (-10.8 ps);
- at both corners, scan inputs from the ports, such as
  ``u_rank_merge/g_land[5].g_entry[4].stored_entry[48]/SI`` from
  ``scan_in[24]`` (-14.5 ps at SS, 32.2 ps lost): the ports' budgets
  follow the tree's mean arrival, and the capture clock moved less than
  the budget did;
- at SS, the merge's landing registers from tile 1's ``rank_mask`` pins
  (-3.5 ps, about 20 ps lost: the tile's pin clock moved 65 ps, the
  landing registers' 55 ps).

The routed clock is faster than global route's estimate everywhere, by
different amounts on different branches. Per clock net, the wire
capacitance of the routed top's extraction is 74% of the estimate's over
all 2,893 clock nets, and 46% to 109% on the largest ones (the trunks and
leaf nets of 20 to 34 fF estimated); for a fifth of the signal nets it is
86% (89% on nets over 1 fF, 61% on shorter ones). Global route's wire is
10% longer than the routed wire over the die (788,500 against 717,838 um).

The register clock pins' late arrival, routed less estimated, over 8,011
pins, with the layers' capacitance scaled in the estimate
(``set_layer_rc`` on M2 to M7 from the platform's values, resistance kept):

==============  ===========================  ===========================
capacitance     FF: mean, sd, p1 to p99      SS: mean, sd, p1 to p99
==============  ===========================  ===========================
platform's      -37.6, 5.5, -53.3 to -16.8   -58.7, 8.1, -78.6 to -22.5
x 0.75          -13.4, 4.4, -23.7 to +1.7    -18.8, 6.1, -34.1 to +2.0
x 0.70          -8.6, 4.6, -18.9 to +8.2     -10.6, 6.4, -26.0 to +12.6
x 0.65          -3.7, 4.9, -13.5 to +15.1    -2.5, 6.9, -17.0 to +23.3
==============  ===========================  ===========================

The tree step's own estimate (placement, clock wires on M5, as
``post_cts.tcl`` sets it) is nearer: at SS the routed register clock pins
come 25.9 ps earlier than it on average (-61.9 to +3.5 ps), the banks'
clock pins 30.4 ps, the tiles' ``clk`` pins 22.3 to 37.6 ps and their
``ring_clk`` pins 25.0 to 42.8 ps. The tree step balanced the tiles' pins
within 3 ps of each other; routed, they spread over 13.5 ps (``clk``)
and 21.0 ps (``ring_clk``), the east tiles' ``ring_clk`` pins earliest.

So global route's estimate, which its hold repair works against, places
the clock 38 ps (FF) to 59 ps (SS) late on average, with a spread
of 36 to 56 ps between pins. Scaled to the extraction, the mean error
falls to about 10 ps and the spread to 27 to 39 ps: a calibration removes
the offset that hurts the port scan inputs and most of the difference
between branches, but not all of it. It has not been tried in a build;
it is the next change to the top's global route, judged there by the
same two tables before and after routing.

The ECO
-------

The ECO kept each clock's trunk delay stage (``clk``: worst tile -33.5 ps
from the top's mean, -79.1 ps without it; ``ring_clk``: +40.6 ps, -69.1 ps
without it), moved three register-tree cells whose 16 or 17 registers lay
+182.4, -34.3 and +168.3 ps from the mean of 870.4 ps, removed 6 buffers
without loads, added 2,795 cells, and read after its repair::

    repaired slow setup 19.10 ps hold 20.61 ps
    repaired fast setup 161.18 ps hold 12.07 ps
    repaired slew violations 0 capacitance 0

Its sessions: a held route of 19,021 freed nets (19,013 of them nets of
the new and changed cells or of cells within 0.5 um of them; 8 clock
nets, all of the three moved cells), 21:34 to 22:39, 36 violations left;
a held route of their nets (to 22:46); a repair session with nothing
held (1 violation to 0, to 23:04); the router's checker, clean (23:12).
After fill and extraction (``eco_status.txt``, 23:14; GDS at 23:26, 1 h
56 min after the ECO began)::

    FAIL setup_ps -4.36
    FAIL hold_ps -34.20
    FAIL slew_violations 1
    PASS capacitance_violations 0
    INFO clock_nets_over_slew_slow 12
    PASS route clean
    PASS clock_nets_over_slew_typical 0

The repair had read hold +12.1 ps at FF and setup +19.1 ps at SS; the
extraction took 46 ps of hold and 23 ps of setup back. ``make top-eco``
passed on its new gate (setup, hold and slew left to the last ECO). The
last ECO's first session read the same routed result, with the ECO's
6_final.spef at each corner, as::

    before slow setup -4.36 ps hold -7.96 ps
    before fast setup 161.02 ps hold -21.12 ps
    before slew violations 1 capacitance 0

Hold at FF there (-21.1 ps, as the func table below) is 13 ps better than
the ECO's own verdict read it (-34.2 ps) on the same wires; the two
sessions' readings have not been reconciled. The last ECO was in its
repair when this record was written.

The same tables on the routed top before and after the ECO (func, FF;
9,545 endpoints in both) show where: slack moved by +0.1 ps at the median
and the clocks by -0.1 ps, but the seven worst endpoints after the ECO
are ``u_reader/bc_hit`` scan inputs (``bc_hit[40]/SI`` from ``bc_hit[35]``,
-21.1 ps, 41.6 ps lost), whose capture registers' clock moved -92.8 ps
and launch registers' -72.6 ps: the ECO's clock moves of the leaves that
lay 182.4 and 168.3 ps after the mean. Their registers were timed in the
repair on estimated parasitics of the moved clock nets, and the routed
nets moved the two groups 20 ps further apart than the estimate did,
while the data path between them lost 30.6 ps. At SS the same three paths
are the worst (-8.0 ps).

So the largest hold loss through the ECO comes from its own clock moves,
not from the nets that it rerouted around new cells: moving a leaf and
repairing hold against the moved leaf in one pass leaves the repair to an
estimate of the new clock wire. Two changes follow, neither tried yet:
the tree step should not leave leaves 170 to 180 ps after the mean (the
cause, in the tree), and where the ECO still moves a clock, it should
route and extract that move before it repairs hold. The tree step's own
estimate already had them: 43 register clock pins more than 100 ps after
the mean of 888.0 ps at SS, the reader's ``bc_hit`` registers up to
+194.4 ps (routed: 53 pins, up to +208.0 ps). No step of ``post_cts.tcl``
delays them on purpose; which branch carries them has not been traced.

Before the last ECO: three defects found on the ECO's result
------------------------------------------------------------

The ECO's result was read again in scratch sessions before the last ECO
ran again, and three faults turned up, each now fixed in the scripts:

- The ECO's verdict read hold -34.2 ps at FF, the last ECO's session
  -21.1 ps, on the same database and SPEF. The SDC's port budgets take the
  clocks' mean arrival when the file is sourced (``at_mean_arrival``), and
  ``eco_finish.tcl`` sourced it before the extraction was read, so the ring
  ports' budgets held the route sessions' unextracted arrivals. Read in that
  order, a scratch session gives -34.20 ps; with the SDC read again after
  the SPEF, -21.12 ps, as sign-off's order does. The verdict now reads the
  SDC again after the extraction (2b1fba2).
- One slew miss survives every repair: ``place14533/Y``, a BUFx2 that drives
  48.4 fF (45.8 fF of wire) to three tiles' ``trk_phi[6]``, at 321.87 ps
  against 320 ps. With the routed SPEF loaded and no estimate,
  ``repair_design`` times the nets that it considers without their wires
  (EST-0027), sees nothing to mend and leaves it; the last ECO's first
  session did the same. The ECO now sizes up each driver still over its
  limit to the smallest cell of its family that brings it within the
  margin (``slew_drivers.tcl``): on this database BUFx2 to BUFx3, 212.6 ps,
  with setup and hold unchanged (2fe1848).
- The tree step left the CLK pin of one copied clock gate,
  ``u_binner/g_buffer[0].g_entry[0].u_low_gate.u_icg_copy5``, on no net
  (already so in 4_1_pre_repair_hold_setup.odb, so inside the tree
  builder's run or the PRE_CTS hook; the cause is not traced). Its
  registers ``index_q[3]`` and ``index_q[4]`` were unclocked, and the
  workload bench fails on the final netlist (event 240 differs from the
  model, in sign-off's power check). No timing report showed it: they were
  among 15 unconstrained endpoints. The chain tracer stopped on it. The
  ECO now joins such a pin to the clock net of the nearest copy of the same
  gate (``clknet_leaf_131_clk_core_root_net``, 3.9 um away); a fresh
  session then times the two registers (hold +31.3 ps at FF) and finds 5
  unconstrained endpoints, the known asynchronous ones (58c3949). Sign-off's
  frozen check excepts the two registers, whose clock input changed, with
  that reason (5991e62).

The chain tracer also gave up on chain 11, whose synchronizer output
``u_test_control.u_mode_sync.q`` reaches its next flop through 11 hold
buffers while its functional buffer tree filled the search limit of 64
nets; the limit is now 1,024 (58c3949).

The own checks were tried on the ECO's result in a scratch clone
(``make top-clock``, ``top-sources``, ``top-flat``): the clock report passes
(``clk``: tiles -37.2 to -20.3 ps and banks -23.4 to +29.0 ps from the mean
at SS; ``ring_clk``: tiles -23.8 to -3.9 ps), and flat timing reads the
ECO's own misses (setup -4.4 ps, hold -8.0 ps at SS and -21.1 ps at FF),
which are the last ECO's to mend.

Run 11 was then resumed in its clone at bcaa79a (01:07), with the frozen
exception of 5991e62 pulled in before the top's sign-off: the tile and the
top through routing kept their databases (their stamps matched), and the
ECO, the last ECO, both sign-off runs and the own scripts run again. The
tile's sign-off in it passed again (SIGNOFF PASS road_tile, 29 checks,
setup +70.1 ps, hold +6.1 ps, IR drop 0.31% on VDD, 6.58 mW), and
``signoff run signoff/road_tile.toml --release`` on the same tile at
5991e62 passed as well (SIGNOFF PASS road_tile, 29 checks, release bars
applied, record within 2%).

The ECO's route sessions took longer than in the first pass: the first
held route 1 h 28 min (with the scratch checks beside it), and two repair
sessions stopped on DRT-1231 (a pin without access point, on
``u_event_table/g_slot[6].words_q[22]`` and
``u_rank_merge/g_land[1].g_entry[3].stored_entry[11]``), each followed by a
held route of that cell's nets (40 and 41) and another repair.

The ECO and the last ECO again
------------------------------

The ECO ran from 01:08 to 04:35 (3 h 27 min, beside the tile's sign-off
and the scratch checks). Its repair read the same as the first pass
(setup +19.1 ps at SS, hold +12.1 ps at FF), it joined the unclocked gate
and added 2,798 cells, and 19,038 nets were routed in eight sessions. Its
verdict after fill and extraction (``eco_finish.txt``) shows the reading
before and after the constraints are read again::

    routed fast setup 159.61 ps hold -29.72 ps
    constraints read again on the extracted wires
    routed slow setup 0.99 ps hold -9.30 ps
    routed fast setup 159.61 ps hold -22.16 ps
    routed slew violations 1 capacitance 0

The slew miss is ``place14533/Y`` again: the new slew step in the ECO's own
session found nothing to size, since that pin reads under the limit until
the routed wire is extracted.

The last ECO (04:36 to about 05:50) read the same -22.16 ps, repaired to
hold +16.6 ps at SS and +6.2 ps at FF (``RSZ-0064``: not every endpoint
reached the 15 ps margin) and setup +21.5 ps, sized ``place14533`` from
BUFx2 to BUFx3 (212.6 ps), added 40 cells, and routed 480 nets in three
sessions (held route, repair, checker, all clean). After fill and
extraction::

    PASS setup_ps 21.30
    PASS hold_ps 9.63
    PASS slew_violations 0
    PASS capacitance_violations 0
    INFO clock_nets_over_slew_slow 12
    PASS route clean
    PASS clock_nets_over_slew_typical 0

Hold at FF came out at +11.6 ps, 5.3 ps better than the repair had read;
the worst hold is at SS (+9.6 ps).

==================  ===========  ============  ============  =====
result              setup SS     hold SS       hold FF       slew
==================  ===========  ============  ============  =====
routed top          -5.86 ps     -15.07 ps     -23.68 ps     17
ECO                 +0.99 ps     -9.30 ps      -22.16 ps     1
last ECO            +21.30 ps    +9.63 ps      +11.55 ps     0
==================  ===========  ============  ============  =====

Sign-off and the own scripts on the last ECO's top
--------------------------------------------------

``make signoff``'s own ``signoff run signoff/road_matcher.toml -j 8`` (at
5991e62) failed within eight minutes on two stale entries, and was stopped
(``signoff road_matcher exit 143`` in its status file)::

    FAIL  slack        78 of 79 items passed
            fail pending/*: nothing fails under the pending row road_matcher:slack: remove the row
    FAIL  crossings    18 of 21 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_19_3 (ring_clk) to u_tile_4.scan_in[3] (clk)

Run 11's stitch hangs a ring-clock lockup latch ahead of tile 4's chain 3,
which run 9's did not; the entry that run 9 had removed is back. The same
run made again at 7da2085 (06:04 to 07:07)::

    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 5409, recorded as 5402 (within 0.02)
    SIGNOFF FAIL road_matcher (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every other check passes: slack (setup +21.3 ps, hold +9.6 ps at SS and
+11.6 ps at FF), clocks (port skew of ``clk`` 34.6 ps at worst against 50 ps, and 55.0 ps in shift against
that mode's 500 ps),
electrical, crossings, IR drop (1.75% on VSS, 1.29% on VDD), power
(142.1 mW), routing (0 violations), DRC (336 of 1,680 windows), LVS,
equivalence, rtl, gate-level simulation, structure, frozen, mutants
(96.7%, control 95%) and goals. The record holds run 9b's figures, and the
count of excepted endpoints has no tolerance; the other figures lie within
2%.

The own scripts, in ``make signoff`` at 5991e62 and later 7da2085 (they are
sub-makes, so they read the scripts of the commit checked out when each
began):

=================  ======  ===============================================
script             exit    result
=================  ======  ===============================================
top-sources        0       bump feed points equal the committed copy
top-clock          0       clk tiles -35.8 to -18.8 ps (SS), +3.8 to
                           +18.4 ps (FF); ring_clk tiles -21.3 to -1.3 ps
                           (SS), +33.4 to +46.5 ps (FF); banks -23.2 to
                           +29.4 ps (SS)
top-flat           0       every mode, both corners: setup +26.0 ps (SS),
                           hold +3.6 ps (SS), +6.3 ps (FF)
final-sims         0       32 chains through the TAP; BIST 0x0001 and
                           0x1357 (bank 5, address 77); no unknown output
scan-in-proof      0       every scan input ends on SI pins only
handoff            0       every view written and read back (7da2085)
figures            0       README figures table
=================  ======  ===============================================

The record
----------

``signoff run signoff/road_matcher.toml -j 14 --record`` on the same
databases at 7da2085 (07:09 to 07:57) wrote run 11's figures to
runs/signoff.csv, which this revision commits::

    SIGNOFF PASS road_matcher: 30 passed; not applicable: antenna, rebuilt, faults, record

With the figures recorded the pending row for the record goes. The top's
release run and one ``make signoff`` at one commit on these databases were
made next, as run 12 (runs/release_1_0.rst).
