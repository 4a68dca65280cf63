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
top: ``signoff run -j 8 --record``              19:28 to 20:12  44 min
top: own scripts (beside the sign-off run)      19:28 to 20:15  47 min
tile: ``signoff run -j 4 --release``            20:15 to 20:35  20 min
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

``signoff run signoff/road_tile.toml --release`` on the same tile, at
55c1757 with the recorded figures, passes as well::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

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
reading is the one that counts. The routed top, drawn by
``flow/road_matcher/picture.py`` from the last ECO's 6_final.def, is
``doc/images/road_matcher_routed_run16.png``: the floorplan of runs 11 and 15.

The top's sign-off
------------------

``signoff run signoff/road_matcher.toml -j 8 --record`` in the clone at
55c1757, after the last ECO, wrote the top's figures to runs/signoff.csv and
failed three checks::

    SIGNOFF FAIL road_matcher (not signed off): 27 passed; failed: crossings, ir, clocks; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=24367 cell_area_um2=6885.5 wire_length_um=7.2942e+05 power_mw=144.68 setup_slack_ns=0.003352 hold_slack_ns=0.001526 timed_endpoints=80853 exceptions=30 excepted_endpoints=5469

- ``crossings``: the entry for a scan link from a ring-clock lockup latch
  into a tile chain (``scan_lockup_*`` to ``u_tile_*.scan_in*``) matched
  nothing, as in run 9: run 16's stitch has no such link. The entry is
  taken out of signoff/road_matcher.crossings.toml, and ``signoff run
  --only crossings`` on the same top then passes (23 of 23 items).
- ``clocks``: port skew of ``clk`` at SS, 56.9 ps in func and capture and
  57.2 ps in bist against 50 ps: 26 of 462 port registers arrive over 50 ps
  before the mean of 837.9 ps, the worst ``u_hit_input.main_beat[83]`` at
  781 ps. The ECO's port-skew step had read a mean late arrival of 893.2 ps
  on the routed top before its changes; why the two means differ by 55 ps
  has not been looked for.
- ``ir``: 2.03% (14.2 mV) on VSS against 1.8%, and 1.38% on VDD, both worst
  at ``clkbuf_leaf_129_clk_core_root_net`` (116.9, 72.9) um among the banks.

Every other check passed, among them ``slack`` (setup +3.4 ps at SS on
``hit_keep[1]`` to ``u_hit_input.hit_ready``; hold +1.5 ps at SS on
``u_tile_0/rank_mask[28]`` to ``u_rank_merge/g_land[0].g_entry[2].stored_entry[39]``,
+8.4 ps at FF on ``u_ring_node``'s quiet synchronizer), ``routing``, ``drc``,
``lvs``, ``levels``, ``bench``, ``mutants`` and ``gatesim``. The two misses
stand in signoff/pending.

The top's own scripts
---------------------

=================  ======  ==================================================
script             exit    result
=================  ======  ==================================================
top-sources        0       the bump sources equal signoff/road_matcher.sources.toml
top-clock          2       ``ring_clk`` at FF: tiles 0 to 3 at +55.3 to +56.0 ps
                           from the top's 186 ring registers (bound 50 ps);
                           tiles 4 to 7 at +38.6 to +45.2 ps; at SS -9.2 to
                           -32.4 ps. ``clk``: tiles -40.3 to -30.5 ps (SS),
                           +4.4 to +13.3 ps (FF); banks -37.9 to -4.7 ps (FF)
top-flat           2       hold -4.5 ps at SS in every mode (the sign-off
                           slack path above, read on the tile's netlist);
                           shift at FF -27.8 ps, TNS -14,344 ps, on
                           ``u_tile_7/u_config.cfg_*`` D pins; setup met
                           (+18.0 ps SS in func)
final-sims         0       scan shift at both levels, BIST passing
                           and reporting its planted fault (bank 5, address
                           77), four-state check: all pass
scan-in-proof      0       4 and 32 scan inputs end only on SI pins
handoff            0       manifest and read-back pass
=================  ======  ==================================================

The ECO's clock balance for ``ring_clk`` (flow/road_matcher/clock_balance.tcl)
read the tiles at +73.6 ps with both trunk delay stages, +56.6 ps with one
and -72.9 ps with none, and took one off: whole stages (31 ps at SS, 17 ps at
FF) are too coarse for the tiles' spread across the corners. The shift
miss at FF lies inside tile 7, on the ring-to-core copy paths, whose hold
depends on where ``ring_clk`` lands at the tile against ``clk``; the top's
sign-off reads the tile through its views and does not see it.

Verdict
-------

Run 16's top is not signed off. Open from it: port skew and IR drop at
sign-off, ``ring_clk``'s tile offset at FF, flat hold at SS (-4.5 ps) and in
shift at FF (-27.8 ps).
