Top: shake-down route to GDS
============================

The global-route database of the previous record was taken on through
detailed routing, fill and GDS with the tile's routed layout merged in, to
try the route and final stages of the top's flow before the chains were
stitched. It is not a closing run: the scan ports still ran straight to the
tiles, and the tree had the skew described in the clock tree record.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15989.    (iteration 0, 47 min)
   [INFO DRT-0199]   Number of violations = 3254.     (iteration 1, 62 min)
   [INFO DRT-0199]   Number of violations = 9.        (iteration 4)
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 10:18:56, elapsed time = 02:38:58, memory = 25068.97 (MB), peak = 27455.28 (MB)
   [INFO] No orphan cells in the final layout

Detailed routing ended with no violations after five iterations, on four
threads, with a peak of 27 GB. The flow then made the GDS with the tile's
layout in every copy.

Timing of the routed top, each mode and corner in a session of its own
(``make top-timing TOP_TIMING_STAGE=final``, flow parasitics):

=======  ===============  ===============  ===============
mode     setup WNS, slow  setup TNS, slow  hold WNS, fast
=======  ===============  ===============  ===============
func     -204.9 ps        -7,592 ps        -22.0 ps
capture  -204.9 ps        -7,592 ps        -22.0 ps
bist     -196.7 ps        -6,655 ps        -11.4 ps
shift    +3,730 ps        0                -111.8 ps
=======  ===============  ===============  ===============

The clock report (``scripts/top/clock_tree.tcl``, slow corner, routed
parasitics) shows what routing did to the tree:

.. code-block:: text

   clk: 7552 registers, insertion 708.8 to 913.2 ps, mean 777.1 ps, skew 204.4 ps
     u_tile_0   pin 553.5 to 630.4 ps, internal 229.7 to 312.1 ps, registers at 862.8 ps, +85.7 ps from the mean
     u_tile_7   pin 514.0 to 586.3 ps, internal 229.7 to 312.1 ps, registers at 821.1 ps, +44.0 ps from the mean
     u_bank_7/u_sram              837.3 to 957.3 ps, +120.2 ps from the mean
   ring_clk: 181 registers, insertion 747.3 to 805.0 ps, mean 752.9 ps, skew 57.7 ps
   FAIL 606 drivers without parasitics
   clock_tree: 19 failures

At placement the trunks put the tiles' registers within a few ps of the
top's mean. Routed, every tile lands 44 to 86 ps after it on ``clk`` and 70
to 114 ps after it on ``ring_clk``, and the west tiles latest, so the
trunk's wires came out slower than the M5 estimate. The report also found
606 drivers without parasitics, which the script counts as a failure.

Cells of the top's own at the final layout: 7,810 flops, 12,104
multi-input cells, 2,034 inverters, 1,179 clock buffers and 15,480 repair
buffers, 38,609 in all against the specification's ceiling of 30,000.

===============================  ==========
figure                           value
===============================  ==========
own cells, final                 38,609
repair buffers                   15,480
detailed route, 4 threads        2 h 39 min
router violations at the end     0
setup WNS, func, slow            -204.9 ps
hold WNS, func, fast             -22.0 ps
===============================  ==========

Not run here: sign-off, the flat timing script and the scan, BIST and
four-state simulations, since the chains were not stitched. The next run
stitches them and takes the enable of the input skid registers off the
ports.
