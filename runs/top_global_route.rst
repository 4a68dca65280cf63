Top: first global route
=======================

``make top-grt`` with the routed tile's views (tile database of 17:11), the
shrunk top RTL, the tile trunks and the bank and fence fixes of the clock tree
record. Global routing has no overflow; setup is far from met.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             2224342        423459           19.04%             0 /  0 /  0
   M4             2068942        325789           15.75%             0 /  0 /  0
   M7             1461453          1333            0.09%             0 /  0 /  0
   Total         11716820       1230300           10.50%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 734 hold buffers.
   Took 1221 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Timing of each mode with global-route parasitics (``make top-timing
TOP_TIMING_STAGE=grt``), one corner a session:

=======  ===============  ===============  ===============
mode     setup WNS, slow  setup TNS, slow  hold WNS, fast
=======  ===============  ===============  ===============
func     -240.4 ps        -13,397 ps       +5.0 ps
capture  -240.4 ps        -12,238 ps       +5.0 ps
bist     -247.3 ps        -12,891 ps       +5.0 ps
shift    +3,705 ps        0                -130.6 ps
=======  ===============  ===============  ===============

The failing endpoints of ``func`` at the slow corner, by start and end:

=====================================  =========  ==========
paths                                  endpoints  worst
=====================================  =========  ==========
``scan_in`` to a tile's ``scan_in``    18         -240.4 ps
a tile's ``scan_out`` to ``scan_out``  27         -236.1 ps
``hit_valid`` to ``u_hit_input``       129        -102.4 ps
binner to banks 6 and 7                51         -73.3 ps
core reset to ``u_spine_rank_1``       34         -55.8 ps
others                                 18         -38.0 ps
=====================================  =========  ==========

Diagnosis. The scan paths run from the south pins straight to the tiles and
back, because the chains are not stitched yet; the specification puts a top
segment in front of each tile chain, so these paths go away with stitching.
``hit_valid`` reaches the skid buffer's clock gate, which the tree clocks
300 ps ahead of the mean register that the port budget counts from. Bank 7
found no buffer ahead of its leaf within 80 um, so 14 hold buffers stand in
its write data and eat the setup. The reset and spine paths, and the shift
hold misses, come from the skew of the top's own tree: its registers span
about 700 to 1,100 ps at the slow corner.

Cells: 27,077 placed, 38,085 after the tree (6,245 hold buffers in the
post-CTS repair), 39,488 after global route, over the specification's ceiling
of 30,000 own cells. Utilization 53.9% (cells, taps and macros).

Stage times on 4 threads: global placement 10.2 min, clock tree and repair
7.9 min, global route and repair 27.6 min.

Not done here: stitching, the ``hit_valid`` gate (RTL), and a
tree whose skew the top's hold can afford. The detailed route that followed is
a shake-down of the new stages, not a closing run.
