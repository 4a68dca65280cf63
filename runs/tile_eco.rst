Tile: ECO on the routed database
================================

``make tile-eco`` runs ``flow/road_tile/eco.tcl`` on the routed tile of
``tile_outline_route.rst`` as a flow variant of its own (``eco``), then the flow's
final report and GDS, and copies the result to ``build/road_tile/final.odb`` and
``final.gds``, which sign-off reads. It took about 11 minutes on 8 threads. The
script reads the flow's SPEF at each corner and the flow's SDC, repairs slew with
5% in hand and setup with 10 ps in hand, swaps a scan flop that sizing cannot
help for its LVT twin, locks every unchanged cell around legalization, destroys
the wires of the nets whose pins changed or moved, and routes them again. It
fails when the extracted result still misses setup, hold, slew or capacitance,
or leaves a router violation or an open net.

::

   eco: before slow setup -3.07 ps hold 32.83 ps
   eco: before fast setup 172.62 ps hold 4.01 ps
   eco: before slew violations 3 capacitance 0
   eco: swapped u_config.u_ack_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   eco: added u_store/load_slew4640 BUFx16f_ASAP7_75t_R
   eco: added u_store/load_slew4639 BUFx2_ASAP7_75t_L
   eco: added u_store/wire4638 BUFx2_ASAP7_75t_SL
   eco: rerouted nets 5
   eco: routed slow setup 7.04 ps hold 32.85 ps
   eco: routed fast setup 175.98 ps hold 4.02 ps
   eco: routed slew violations 0 capacitance 0

A fresh detailed route on this tile reports 426 spacing violations even where
nothing changed, all of them the tree's double-spaced root nets against the
M1 and M2 rails. A first try churned on them and stopped with DRT-1231 after
30 minutes, so the script takes the non-default rules off for the route and puts
them back before it writes the database. The route then converged from 60 to 0
violations in three passes.

The setup figure above is the flow's SDC, which does not carry the scan
exceptions of the sign-off modes, so the swapped flop is on the scan path that
those exceptions have since bounded to the ring period. The three slew misses
were the real work of the ECO.

The tile's sign-off configuration now holds the ECO to the routed database by a
``[frozen]`` table (logic, pins and outline). The top of run 4 was built on the
views and GDS of the tile before the ECO, which differ only inside the tile.

The whole ``signoff run signoff/road_tile.toml --record`` on the ECO's tile, with
the scan exceptions in place (commit 96428ba, 15 minutes on 6 cores):

::

   PASS  frozen       3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   SIGNOFF PASS road_tile: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

=========================  =====================  =====================
figure                     before the ECO         after
=========================  =====================  =====================
setup, SS                  -3.4 ps                +78.1 ps
hold, FF                   +4.0 ps                +4.0 ps
slew misses                3 (0.3248 ns worst)    0
cells                      29,511                 29,514
=========================  =====================  =====================

The setup figure before the ECO is from the sign-off modes without the scan
exceptions; with them and without the ECO, slack passed at +46.8 ps.
