Run 13 to sign-off: make signoff on the top with a point for every gate
=======================================================================

Run 13's top (runs/top_run13_gate_points.rst) was built from run 11's
placed top through the tree step and global route with ``cts.tcl`` giving
every clock gate and copy its own point. This run takes it on through
detailed routing, the ECO, the last ECO, both sign-off runs and every own
script, in one ``make signoff`` in the same clone, started at 2b752e1 and
resumed at 40756ff. No file that a build step reads changed between the
two commits, so the stamps of the tree step and global route stayed
current and the resumed run began at the first step that had not
finished.

The clone's build folder started from run 11's tile and run 11's placed
top, copied in, and make found their stamps current. So this is the first
``make signoff`` on a top without the ECO's join of an unclocked gate and
without the frozen check's exception for it, but not a build from an
empty folder. That build is run 14, started beside it.

Times (UTC, 27 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
top: detailed route                             11:59 to 13:08  1 h 10
top: fill, extraction, GDS                      13:08 to 13:20  12 min
top: ECO, first try, stopped with every run     13:20 to 13:21  1 min
top: ECO, again by ``make signoff`` at 40756ff  13:50 to 16:11  2 h 21
  of which the first held route                 13:54 to 15:20  1 h 26
top: last ECO                                   16:13 to 17:00  47 min
top: ``signoff run -j 8``                       17:01 to 17:56  55 min
top: own scripts (beside the sign-off run)      17:01 to 18:01  60 min
==============================================  ==============  ========

The tile's steps found their stamps current, and its ``signoff run -j 4``
ran again beside the ECO (13:50 to 14:32).

Run 14's first tile route, started beside this run's ECO, was stopped by
the kernel's out-of-memory killer, as later was its first top route,
beside this run's sign-off run and flat timing: the ECO's first held route
holds about 30 GB, a top sign-off run up to 15 GB, and a tile or top route
21 to 30 GB, on a 47 GB machine. Run 14's processes carried a raised
out-of-memory score, so that the killer took them and left this run alone.
Run 14 was then stopped, and started again once this run had ended; make
resumed it from its stamps (runs/run14_from_scratch.rst).

Verdicts
--------

``make signoff`` ended with exit 0 and this status file::

    final exit 0
    tile-eco exit 0
    tile-chains exit 0
    tile-clock exit 0
    top-final exit 0
    signoff road_tile exit 0
    top-eco exit 0
    top-eco-last exit 0
    top-sources exit 0
    top-clock exit 0
    top-flat exit 0
    signoff road_matcher exit 0
    final-sims exit 0
    scan-in-proof exit 0
    handoff exit 0
    figures exit 0

The two sign-off runs inside it::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS road_matcher: 31 passed; not applicable: antenna, rebuilt, faults

The ``signoff run ... --release`` runs were not made on this run's
databases.

ECO and last ECO
----------------

The ECO read a routed top close to run 11's, and ended the same way:
setup met, hold at FF left for the last ECO. It added 2,853 cells (2,789
of them BUFx2 hold buffers), moved three clock cells for port skew, removed
six buffers that drove nothing, and routed 19,494 nets in five sessions;
one repair session stopped on ``DRT-1231`` at
``u_rank_merge/g_land[4].g_entry[2].stored_entry[47]`` and the next held
route of that cell's 29 nets cleared it. The last ECO added 41 hold
buffers, changed two cells' Vt, and routed 406 nets (held route, repair,
checker, all clean). Each verdict after fill and extraction, with the
constraints read again on the extracted wires (``eco_status.txt``)::

    ECO        PASS setup_ps 3.13     FAIL hold_ps -19.81
    last ECO   PASS setup_ps 18.89    PASS hold_ps 11.36
               PASS slew_violations 0    PASS capacitance_violations 0
               PASS route clean

==================  ============  ============  ============  =====
result              setup SS      hold SS       hold FF       slew
==================  ============  ============  ============  =====
run 13, routed      -5.99 ps      -10.73 ps     -21.50 ps     24
run 13, ECO         +3.13 ps      -6.22 ps      -19.81 ps     0
run 13, last ECO    +18.89 ps     +15.54 ps     +11.36 ps     0
run 11, last ECO    +21.30 ps     +9.63 ps      +11.55 ps     0
==================  ============  ============  ============  =====

Figures
-------

==========================================  ==================  ==================
figure (``signoff run`` in make signoff)    run 11 (release)    run 13
==========================================  ==================  ==================
top setup slack, SS                         +21.3 ps            +18.4 ps
top hold slack, SS / TT / FF                +9.6 / +21.0 /      +15.5 / +23.2 /
                                            +11.6 ps            +11.4 ps
top port skew, func (limit 50 ps)           within 50 ps        31.5 ps (FF)
top IR drop, VSS / VDD (share 1.8%)         1.75% / 1.29%       1.74% / 1.29%
top power in the workload, TT               142.1 mW            142.1 mW
top wire length                             723,684 um          723,504 um
top cell area                               6,627.8 um2         6,632.9 um2
top cells in the final netlist              38,770              38,833
DRC windows run                             336 of 1,680        336 of 1,680
mutants caught, all / control               28 of 30, 19 of 20  29 of 30, 19 of 20
tile setup / hold                           +70.1 / +6.1 ps     +70.1 / +6.1 ps
==========================================  ==================  ==================

The tile is run 11's, so its figures are run 11's. The top's worst setup
path is again ``hit_data[31]`` into ``u_hit_input.main_beat[31]`` at SS;
the worst hold at SS is ``u_tile_0/rank_mask[22]`` into the merge's
landing register ``g_land[0].g_entry[0].stored_entry[33]``, and at FF the
scan path between the two stages of ``u_ring_node.u_waiting_sync``.

The own scripts::

    make top-clock   clk 7,723 registers, 816.1 ps mean and 267.9 ps skew at SS;
                     tiles -31.4 to -19.2 ps from the mean at SS, +7.1 to +17.8 ps at FF;
                     banks -23.1 to +29.9 ps at SS; ring_clk's tiles -22.4 to -2.5 ps
                     at SS, +32.1 to +45.2 ps at FF; clock_tree: all passed
    make top-flat    every mode at both corners met, every driver annotated:
                     setup +20.7 ps (func and capture, SS), hold +9.5 ps (SS),
                     +4.1 ps (FF), shift hold +42.4 ps (SS) and +4.1 ps (FF)
    make final-sims  32 chains of 1,469 to 1,471 flops through the TAP, tile
                     chains, BIST status 0x0001 (pass) and 0x1357 (bank 5,
                     address 77, planted), four-state run: all pass
    make handoff     manifest at commit 40756ff, every view read back

Flat timing's worst hold at FF, +4.1 ps, runs from the spine register
``u_spine_trk_1.stored[6]`` into tile 4's input register
``u_input.trk_valid_q``, a path that the top times only up to the tile's
view, where its own worst hold at FF reads +11.4 ps. Run 11 read +6.3 ps
flat.

What this run settles and what it leaves
----------------------------------------

The tree step's fix holds through routing and both ECOs: no gate is left
unclocked, the ECO no longer joins one, and the frozen check passes without
an exception. Setup at SS came out 2.9 ps below run 11's and hold at SS
5.9 ps above it; the rest is within a picosecond or two.

Left open: the databases are not built from an empty folder (run 14), and
no ``--release`` run was made on them.
