Top: clock tree against the tiles' latency
==========================================

The tiles' Liberty views carry their internal clock latency as the clock pin's
``max_clock_tree_path`` (routed tile, slow corner: 227 to 320 ps, rise). The tree
builder reads that value and puts every macro on a macro tree that it clocks
ahead of the registers, then pads the registers to match. With the stock step
on the top, the tiles, the twelve banks and the 104 clock gates shared one
macro tree across the 780 um die:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 112 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3065 sinks.
   [INFO CTS-0036]  inserted 102 delay buffers
   [INFO RSZ-0032] Inserted 8025 hold buffers.

``scripts/top/clock_tree.tcl`` on that tree (placement parasitics, slow
corner) read the tile pins at 550 to 700 ps, three delay buffers in front of
some of them, and the top's registers at 846 to 1,016 ps; with the tiles'
clock pins taken off, the same tree put the registers at 409 to 553 ps. The
tiles' pins were leaves of the die-wide macro tree, 110 ps apart from each
other, and everything else was padded to them. The banks sat on that macro
tree as well, up to 200 ps ahead of the registers that write them.

Fixes, in ``flow/road_matcher/cts.tcl`` and ``post_cts.tcl``:

* Each of ``clk`` and ``ring_clk`` gets a trunk of its own for the tiles: a
  feed from the port to the middle of the tile array and an H over the four
  columns, each tap driving a south and a north tile pin. Its buffers are
  marked as the timing flow's, so the tree builder leaves them (CTS-0105), and
  the rest of the net moves behind a buffer at the port, whose tree the builder
  balances against the tiles' registers. The eight tile pins then land within
  3 ps of each other.
* The banks' clock pins are taken off before the tree and hung on the
  register tree afterwards, some levels above the leaf nearest each bank, so
  that the bank leads that leaf's registers by 120 ps at the slow corner,
  within 80 um. This gives the fakeram's 50 ps input hold at the fast corner.
* The placement fences (pin strip, spine stages) are removed before the tree.
  The legalizer had pushed every tree buffer out of them, and the pin strip's
  registers were clocked 300 ps after the mean.
* Branch nets that drive more than six leaves over more than 80 um are split
  under buffers at the middle of each group, and clock wires over 60 um get
  repeaters (``repair_clock_nets -max_wire_length 60``).

One attempt was dropped: measuring the banks' lead against the registers that
launch into them, gated ones among them, made the search climb to the root;
the banks then loaded the trunk and every register moved 200 ps later.

==========================================  =================  =================
figure (slow corner, placement parasitics)  stock tree         trunks and fixes
==========================================  =================  =================
tile clock pins                             550 to 700 ps      500 to 503 ps
top registers, median                       904 ps (mean)      783 ps
top registers, latest                       1,016 ps           1,120 ps
delay buffers (clk, ring_clk)               102, 28            51, 18
hold buffers after the tree                 8,025 (stopped)    6,245 (met)
==========================================  =================  =================

Open: the pin strip's stream registers and a few west-region registers are
still up to 330 ps after the median, so the hit and track inputs need hold
buffers; banks 3 and 7 found no buffer within 80 um ahead of their leaf. The
hold buffers take the top's own cells over the specification's ceiling. The
figures above are from scratch sessions on the same placement, except the hold
buffers, which are the flow's own.
