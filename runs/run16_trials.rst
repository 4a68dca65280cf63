Run 16: trials on its routed top
================================

Run 16's top failed sign-off on port skew and VSS drop, and its own clock and
flat timing scripts failed too (Run 16, sign-off). We looked for the cause of
each on run 16's databases, in sessions of their own on its final and base
results, and changed the flow where the cause was clear. The RTL changed after
these trials (the pairing repair), so none of the changes has been through a
full layout yet.

IR drop on VSS
--------------

The bumps stood at ``(i + 0.5) x 50 um``, and the M9 straps of each rail every
10 um, VDD at x = 8.86 um and VSS at 3.86 um modulo 10. A VDD bump at x = 25 um
then covered two VDD straps with its 16 um pad (18.86 and 28.86), and a VSS bump
at x = 75 um only one (73.86), so VSS had half the feed points of VDD. The voltage
map showed it across the whole bank region, not only at the worst cell:

=======================  ============  ============
run 16, sign-off ir      VDD           VSS
=======================  ============  ============
mean drop                2.00 mV       3.56 mV
worst                    1.38 %        2.03 %
=======================  ============  ============

``floorplan::bumps`` now shifts the array sideways so that each bump stands
midway between a VDD and a VSS strap (+1.36 um here). Each pad then covers two
straps of its rail, and both rails have 340 feed points. ``signoff run
--only ir`` on run 16's final top with the regenerated sources read::

  drop/VDD  1.3777 % (at most 1.8), 9.64 mV at clkbuf_leaf_129_clk_core_root_net (116.856, 72.63)
  drop/VSS  1.7161 % (at most 1.8), 12 mV at clkbuf_leaf_129_clk_core_root_net (116.856, 72.9)

VSS passes, with 0.08 points to spare. The worst cell is still the leaf buffer
among the banks, about 4 mV above its neighbourhood; it was not looked into.

Port skew
---------

The ECO's port-skew step read a mean late arrival of 893.2 ps over the 7,919
registers below the core root, where sign-off's mean was 837.9 ps. Sign-off takes
each register's arrival midway between early and late, with the 5% derates, over
every register of the clock (the measure of its ``sdc.tcl``, which the SDC
sources). The same measure in a session on run 16's last ECO result gave a mean of
837.9 ps at SS and 489.1 ps at FF, and the worst port register
``u_hit_input.main_beat[83]`` at -56.9 ps, as sign-off reported. The step now uses
that measure at both corners. On the same database it moved nine clock cells,
among them the leaf of the 26 early hit input registers (predicted +5.2 ps from
their target). The moves have not been routed.

Clock balance of ``ring_clk``
-----------------------------

A whole delay stage moves the tiles by 31.0 ps at SS and 17.0 ps at FF, and run
16's ECO had the choice of +56.6 ps (one stage off) or -72.9 ps (two off). The
balance now also times each size of the first stage kept, in place. On run 16's
base top it predicted:

============================  ==============  ==============
change                        shift SS / FF   worst tile
============================  ==============  ==============
none                          0 / 0           +73.6 ps
one stage off                 31.0 / 17.0     +56.6 ps
one off, next as BUFx3        40.3 / 25.4     +48.2 ps
one off, next as BUFx6f       42.7 / 26.2     +47.4 ps
two off                       73.2 / 42.7     -73.0 ps
============================  ==============  ==============

The window is narrow. The trunk scales less from SS to FF than the top's ring
register tree (their means are 777.8 and 429.6 ps), and the tiles spread over
23 ps at SS, so a shift that brings FF under 50 ps leaves SS near -47 ps.

Hold after the last ECO
-----------------------

The last ECO repaired hold to 15.18 ps at SS, and after its route and extraction
read 1.53 ps, on ``u_tile_0/rank_mask[28]`` into
``u_rank_merge/g_land[0].g_entry[2].stored_entry[39]``. The session had
estimated that net at 18.51 fF (the tile's output at 418.3 ps, the wire 20.8 ps),
and the extraction read 12.88 fF (412.2 ps and 15.3 ps). Over the 175 rerouted
nets above 1 fF, the estimate ran from 0.76 to 1.28 times the extracted wire
capacitance (10th to 90th percentile, median 0.91), so no single scale corrects
it. The path has setup to spare, and the last ECO's hold margin is now 25 ps.

Shift hold inside tile 7 (not changed)
--------------------------------------

The -27.8 ps of flat timing at FF in shift are D inputs of tile 7's configuration
registers (``clk``) fed from ``ring_clk`` registers. The two clocks reach the tile
over separate trees from separate ports, so the 5% derates alone set the early
``ring_clk`` pin 34.3 ps ahead of the late ``clk`` pin at FF (327.4 against
361.7 ps), while the tile's own flow meets these paths with both pins in phase.
In shift every scan flop takes SI, so a D input between the two clocks is not
captured. A shift-mode false hold path on those D inputs was tried in flat timing,
but that session had not finished after two hours and was stopped, so nothing was
changed. The other ways out are more hold margin on these crossings inside the
tile, or a ``ring_clk`` balance against each tile's ``clk`` pin.
