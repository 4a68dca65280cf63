Tile: stitched chains to GDS, sign-off without the function group
==================================================================

The tile was built from synthesis to GDS with the scan chains stitched after
detailed placement (four chains of 1,228 to 1,229 flops, 78 DLLx1 lockups), in the
127.44 x 63.72 um core, with the flow SDC that keeps hold between ``clk`` and
``ring_clk`` and gives ``scan_en`` the shift period into the core flops only. The
run took 50 minutes on 8 threads, 30 of them in detailed routing (nine iterations,
11,382 markers after the first, none after the last).

Two runs before it were stopped and are not recorded as results. The first was in a
core of 7,713 um2 that routing would have filled to 55%. The second had the
``scan_en`` multicycle on every clock: counted in ``ring_clk`` cycles it moved the
hold check into the ring flops 90 ns back, and the tree step put 2,484 hold buffers
in front of their SE pins (worst hold -80.8 ns), so the multicycle now names
``-to [get_clocks clk]``.

``signoff run --only logic,timing,layout,decks`` (build/signoff_lead, 14 minutes on
4 cores) passed every check it ran: size, structure, equiv, rtl, crossings,
placement, grid, routing, power, ir, parasitics, corners, slack (45 of 45 items,
every mode at SS, TT and FF), clocks, electrical, sdc, constrained, exceptions, lvs
and drc. The function and project groups were not run.

=========================  ===================  =====================
figure                     unstitched trial     this run
=========================  ===================  =====================
setup, SS                  +110 ps              +84.9 ps
hold, FF                   -43 ps (shift)       +4.8 ps (func and shift)
placed cells               28,573               29,374
cell area                  4,251 um2            4,355 um2
utilization                55.5%                54.0%
clock insertion, SS        316 ps               312 ps
clock skew                 78 ps                102 ps
port skew                  17 ps                19 ps
clock-pin slew             48 ps                41 ps
power, workload            6.49 mW              6.56 mW
IR drop                    0.23%                0.27%
DRC, router markers        0, 0                 0, 0
=========================  ===================  =====================

``scripts/clock_report.tcl`` on the routed database with its SPEF gave 312 ps mean
insertion at SS (266 to 333 ps, 67 ps between registers of ``clk``) and 175 ps at
FF, with the port registers within 18.9 ps of the mean. ``scripts/scan_chains.tcl``
traced the four chains from the final database.

Open from this run:

* Utilization is 54.0% against 52%. The hold buffers (2,486 at the tree step, 234 at
  global route) are the growth beyond the estimate: the input registers, whose ports
  have a hold budget of zero, and the ring-to-core copy paths, which are timed in
  shift. Either the core grows to about 8,380 um2 or the hold work shrinks.
* Hold inside the tile is +4.8 ps at FF. Flat timing at the top has read hold inside
  a block 4 to 6 ps worse than alone, so this margin may not survive there.

The routed picture (``doc/images/road_tile_routed.png``, from the flow's final
report) shows the cells packed towards the north edge, where the ports are, with
the south-west and south-east corners of the core left nearly empty. The placement
density of 0.62 lets the placer crowd them there, which is also where detailed
routing spent its iterations (end-of-line keep-outs on M2). The next run should
spread them with a density nearer the utilization.
