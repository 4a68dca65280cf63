Tile: first route and sign-off trial
====================================

The first routed tile, at ``TRACK_SLOTS = 7``, was built from the placed database
before the scan chains were stitched (SI tied low, ``scan_out`` constant). It was
taken through the tree, global and detailed routing, fill and GDS in 46 minutes on
8 threads, and then judged by ``signoff run --only logic,timing,layout,decks``
(build/signoff_trial, 13 minutes on 4 cores).

Flow
----

Three things were found and fixed on the way:

* The flow's own SDC timed ``scan_en`` at the core period from its 600 ps input
  budget, so repair after the tree stopped at -192 ps on 1,795 SE pins. ``scan_en``
  only changes in shift, which the shift mode times at 10 ns, so the flow mode gives
  it a 10-cycle setup multicycle with the hold check left at the launching edge,
  and a 10 ns bound into the ring flops, where the crossing bound would otherwise
  win. Sign-off's modes are unchanged.
* With ``HOLD_SLACK_MARGIN = 20`` the tree step inserted 1,751 hold buffers, nearly
  all on the input registers (the ports' hold budget is zero and those registers
  sit 13 ps after the mean arrival). The margin is now 10 ps.
* Detailed routing took nine iterations (10,901 markers after the first, most of
  them end-of-line keep-outs on M2 and spacing on M3) and ended clean.

Sign-off trial
--------------

====================  ===============================================
item                  figure
====================  ===============================================
setup, SS             +110 ps (func and capture)
hold, FF              +5.9 ps func and capture, -43 ps shift (SS)
clock                 316 ps insertion (SS), 78 ps skew, 17 ps port skew, 48 ps slew
placed cells          28,573 (24,504 logic cells in the netlist)
utilization           55.5% of a 124.2 x 62.1 um core
power                 6.49 mW on the workload, IR drop 0.23%
routing, DRC          0 router markers, 0 DRC violations (36 of 91 windows)
====================  ===============================================

What failed:

* ``slack`` hold in shift: 312 paths from the ring registers into the core's
  configuration copy, which the flow never repaired because its SDC made the hold
  check between ``clk`` and ``ring_clk`` false. In shift the two clocks are one.
  The flow mode now keeps that hold check.
* ``structure``: constant ``scan_out`` and unread ``scan_in``, because this tile
  had no chains yet.
* ``crossings``: the copy handshake and the configuration registers had no
  ``[[crossing]]`` entry. They are listed now, as a synchronizer pair and as
  qualified data.
* Utilization came out at 55.5% against 52%, since the tree, 2,085 hold buffers and
  repair added 9% to the placed area. The outline went back to a 127.44 x 63.72 um
  core (derivation in the floorplan comment of ``flow/road_tile/config.mk``).

Not run here: the function group (bench, coverage, mutants, gate simulation) and
the project group.
