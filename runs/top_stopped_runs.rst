Top: two stitched runs stopped before routing
=============================================

The first runs with stitched chains (32 chains of 241 to 242 top flops, each
ahead of a tile chain, 170 lockup latches) were stopped early, once it was
clear that they could not give a database worth routing.

Placement that did not converge
-------------------------------

On commit f4e2438, timing-driven global placement with routability passes
ran for 20 minutes on 8 threads without converging. The density penalty was
reset by each routability pass, and the overflow of the top-level region
stayed where it started:

.. code-block:: text

        3530 |   0.7713 |  5.344191e+05 |   -0.02% |  4.66e-12 |
        3540 |   0.7756 |  5.343157e+05 |   -0.02% |  7.60e-12 |
        3330 |   0.8898 |  5.355007e+05 |   +0.10% |  5.15e-11 |  (spine_west)

The top's own cells fill under 5% of the free core (``GPL-0019
Utilization: 4.588 %``), and global routing of the earlier top used 10.5% of
the tracks with no overflow, so routability-driven placement was turned off
(6f921d4). Placement then converged in 405 iterations and 141 s.

Global-route repair that stalled
--------------------------------

The next run (6f921d4) built the tree with the trunks and bank hook-up of
the clock tree record: 1,393 hold buffers after the tree (6,245 before
stitching), with RSZ-0064 left. Global-route repair then stalled:

.. code-block:: text

       0* | ... | -1332.206 |   -57956.7 |   -69829.1 |    505 | u_tile_5/scan_en
      240 | ... | -80957.758 | -15464710.000 | u_ring_node.reset_age[4]$_SDFF_PP0_/SE

Both come from the flow's own exceptions on ``scan_en``. Its 10-cycle setup
multicycle lost to the bound of one core period from ``clk`` to ``ring_clk``
(a maximum delay takes precedence over a multicycle), so the tiles' scan
enables, whose Liberty setup is over a nanosecond, could not be met, and its
9-cycle hold multicycle also reached the ring flops, where it moved the hold
check 81 ns back. The tile's flow had already limited both to ``clk`` and
given the ring flops the shift period as a bound. The top's flow SDC now does
the same, for ``scan_in`` and ``scan_out`` too (0adc87b).

Timing after the tree of that run (``mode_timing.tcl`` on ``4_cts.odb``,
placement parasitics):

=======  ===============  ===============
corner   setup WNS, func  hold WNS, func
=======  ===============  ===============
slow     -410.9 ps        -97.6 ps
fast     -5.5 ps          -130.3 ps
=======  ===============  ===============

The setup figure is ``scan_in[15]`` into a ring flop at the head of a chain,
under the same crossing bound. The hold figure is bank 6's write data: its
clock reached it 229 ps after the binner flops that write it, because the
hook-up measured its lead against the nearest leaf's registers. The bank
now climbs the tree until it leads the earliest register that launches into
it (0adc87b). In sign-off's functional, capture and BIST modes the scan
ports are cut, since only shifting uses them: a tile's last flop reaches
``scan_out`` through 470 ps of wire, and 60% of the period inside the tile
and 40% outside leave it nothing at 1 ns.
