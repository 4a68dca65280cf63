Run 14: make signoff from an empty build folder at 40756ff
==========================================================

Run 14 is ``make signoff`` in a fresh clone of commit 40756ff, with
build/ a link to an empty folder, so that every level is rebuilt from the
RTL: the tile from synthesis to its ECO, the tile's views, and the top from
synthesis through the tree step with a point for every gate, routing, the
ECO and the last ECO, followed by both sign-off runs and every own script.
It is the run that the from-scratch item in the README waits for.

This record is written while the top's last ECO ends. make resumes the run from
its stamps, so a stopped step is made again from its own start and the
steps before it stay as they are.

Times (UTC, 27 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
tile: synthesis to global route                 13:50 to 14:02  12 min
tile: detailed route, first try (killed)        14:02 to 14:48  46 min
tile: detailed route, again                     15:23 to 16:00  37 min
tile: fill, GDS, ECO, chains, clock             16:00 to 16:13  13 min
tile: ``signoff run -j 4``                      16:13           under 25 min
top: synthesis to placement                     16:13 to 16:20  7 min
top: tree step                                  16:21 to 17:04  43 min
top: global route                               17:04 to 17:14  10 min
top: detailed route, first try (killed)         17:14 to 17:34  20 min
top: detailed route, again                      18:06 to 18:46  40 min
top: fill, extraction, GDS                      18:46 to 18:54  8 min
top: ECO                                        from 18:54
tile: ``signoff run --release -j 4``            18:07 to 18:27  21 min
==============================================  ==============  ========

Both killed routes were taken by the kernel's out-of-memory killer, the
tile's beside run 13's top ECO and the top's beside run 13's top sign-off
run and flat timing (runs/top_run13_signoff.rst). A route holds 21 GB
(tile) to 30 GB (top), run 13's first held route about 30 GB and a top
sign-off run up to 15 GB, on a 47 GB machine. Run 14's processes carried a
raised out-of-memory score, so that the killer would take them and leave
run 13 alone. Between 17:37 and 18:06 run 14 was stopped so that run 13
could finish; the ``make signoff`` started at 18:06 found every step before
the top's route current and ran the tile's sign-off again beside the
route.

The tile
--------

Both of the tile's sign-off runs pass on the tile built here::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

the second with ``--release`` (release bars applied, record within its
tolerance). Against run 11's tile, which release 1.0 and run 13 carry:

==========================================  ==================  ==================
figure (``signoff run``)                    run 11              run 14
==========================================  ==================  ==================
setup slack, SS                             +70.1 ps            +72.3 ps
hold slack, FF                              +6.1 ps             +5.6 ps
IR drop, VDD (share 0.6%)                   0.31%               0.31%
power in the workload                       6.58 mW             6.58 mW
cell area                                   4,419.9 um2         4,420 um2
wire length                                 145,520 um          145,540 um
==========================================  ==================  ==================

The two tiles are not the same database; the figures differ by a few
picoseconds, as run 11's differed from run 10's.

The top through routing
-----------------------

The tree step clocked every gate (its check passed after the tree builder
and after the repairs), placed 107 trim buffers ahead of 583 gates, and
added 3,004 hold buffers (run 13: 4,047 on run 11's placement). Global
route found 345 hold endpoints to repair. Detailed routing ended with 0
violations and 715,887 um of wire.

The ECO's first reading of the routed top, and its repair before routing
again::

    eco: before slow setup -6.21 ps hold -19.22 ps
    eco: before fast setup 123.46 ps hold -11.23 ps
    eco: before slew violations 17 capacitance 0
    eco: repaired slow setup 8.03 ps hold 20.20 ps
    eco: repaired fast setup 123.46 ps hold -2.17 ps

The repair left hold at FF short of its margin (``RSZ-0064``), which is
the last ECO's work, as in runs 11 and 13.

The ECO and the last ECO
------------------------

The ECO (18:54 to 20:34) added 2,669 cells and routed 18,142 nets; the last
ECO (20:34 to about 21:25) found 27 hold endpoints and stopped short of its
margin (``RSZ-0064``). Their verdicts after fill and extraction, with the
constraints read again (``eco_status.txt``)::

    ECO        PASS setup_ps 11.55    FAIL hold_ps -6.38
    last ECO   PASS setup_ps 11.81    FAIL hold_ps -1.98
               PASS slew_violations 0    PASS capacitance_violations 0
               PASS route clean

The one endpoint left is the scan input of the core reset synchronizer's
second stage at FF::

    u_core_reset.u_sync.q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  495.31  493.33   -1.98 (VIOLATED)

So the from-scratch top misses hold at FF by 2 ps on one scan path
between two synchronizer stages, which must stay adjacent, where runs 11
and 13, on run 11's placement, closed. ``make signoff`` goes on to the
top's sign-off run with this top, and the miss is expected there.

Not yet run
-----------

At the time of this record the last ECO's report step was running. The
top's sign-off run, the own scripts on the top, the top's ``--release``
run and the figures have not run.
