Top: placement stopped on the scan enable
=========================================

The top's flow was rerun from synthesis on the shrunk top RTL (3,843 um2 of
cells, 7,693 flops) with the routed tile's views. Timing-driven global
placement stopped in the resizer's rebuffering pass:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 6430 buffers in 1322 nets.
       23000 |     -1.0% |    6233 |     2779 |       234
   [CRITICAL RSZ-2008] buffering pin input280/Y: wire step options empty

``input280`` is the port buffer of ``scan_en``, whose net reaches 7,822 pins
(every scan enable, the clock gates' test enables and the eight tiles). The
same pass had placed the earlier netlist. A multicycle path on ``scan_en`` did
not help, since the pass walks every driver whatever its slack.

Fix: ``flow/road_matcher/global_place.tcl`` (PRE_GLOBAL_PLACE_TCL) sets the net
``dont_touch`` and, for that session only, a false path from ``scan_en``, and
``global_place_post.tcl`` clears ``dont_touch`` again, so that the resize step
after placement buffers the net for slew and load. ``scan_en`` holds one value
in every sign-off mode, so its paths are never timed there. Without the false
path the unbuffered net read -52 ns of slack and the placer took 14.5 minutes;
with it, 9.7 minutes in a scratch session and 4.1 minutes in the flow.

The routed tile's Liberty view gives ``scan_en`` a setup arc that the flow's
one-cycle timing of the enable could not meet (-1,270 ps at ``u_tile_7/scan_en``
after the tree, where repair spent its effort). ``modes.sdc`` now gives
``scan_en`` the 10 ns shift period in the flow's own mode, as the tile's flow
does, with hold at the launching edge.

============================  =================  ==================
figure                        before             after
============================  =================  ==================
global placement              RSZ-2008, stopped  4.1 min, placed
worst setup after the tree    -1,270 ps          see the clock tree record
============================  =================  ==================

Not checked: whether the scan stitch, once it runs in the top's
flow, leaves the enable net as it is here.
