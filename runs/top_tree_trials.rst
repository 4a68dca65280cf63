Top: clock tree trials on run 5's placement
===========================================

Before run 6 we tried the tree step alone on the placed database of run 5
(``3_place.odb``, its tile views), in scratch folders, each with the hook
stopped before repair (``CTS_TREE_ONLY=1``). Figures are late arrivals of the
``clk`` register clock pins at the slow corner with placement parasitics,
grouped by top-level module, read by a scratch script; the clock report
(``scripts/top/clock_tree.tcl`` without SPEF) gave the tile offsets. These
trials decided the tree of run 6; they are not sign-off figures.

What run 5's tree did
---------------------

Run 5's tree step inserted 5,863 hold buffers (RSZ-0032); 3,092 of them are
left in its ``4_cts.odb`` under the name ``hold*``. Followed forward to the cell
they feed, they sit on:

==================================================  ==========
destination                                         buffers
==================================================  ==========
input port buffers (``input*``)                     833
glue cells behind the inputs (``_NNNN_``)           676
``u_rank_merge`` (tile rank outputs into the merge)  537
``u_hit_input``                                     394
``u_ring_node`` (tile ring outputs)                 163
``u_event_table``, ``u_binner``, the rest           489
==================================================  ==========

So most of them pay for two offsets, not for the spread of the register
tree itself: the input registers sat 5 to 30 ps after the mean against a
minimum input delay of 0 at the mean, and the tiles' registers sat 52 to 54 ps
before the top's mean, so every rank and ring path from a tile into the top
needed that much delay. Inside the modules, the raw tree (before the hook)
spread by about 40 ps from the tenth to the ninetieth percentile.

The gates were a third cause. On 22 of the 126 gated nets that synthesis
gives stood a lockup latch at a tile's scan input, up to 500 um east of the
gate's registers (the stitch clocks each lockup from its segment's last flop),
so their trees reached into the spine, and the builder clocked those gates
early and balanced the rest against them with 239 delay buffers.

Trials
------

========  ==========================================  ===============  ===========  ======================
trial     change                                      clk registers    delay bufs   tiles against the mean
========  ==========================================  ===============  ===========  ======================
run 5     as built                                    820 to 1,020     239          -52 ps (after repair)
x1        lockups on the root clock, gates copied     826 to 1,050     128          -67 ps
x3        x1 with ``-no_insertion_delay``             525 to 788       0            not measured
x4        x1 with ``-balance_levels``                 same as x1       128          same as x1
x6        x1 with a buffer every 60 um                790 to 1,022     122          not measured
x7        x6 with the tile balance                    not measured     122          clk +5.7, ring +8.2 ps
========  ==========================================  ===============  ===========  ======================

* x1 (``cts.tcl``): lockups at the tiles' scan inputs take the root clock of
  their segment (22 moved), and each gate whose registers spread over more
  than 20 um or number more than 16 is copied at each group (126 gates to 589).
  The delay buffers of the builder's balancing fell from 239 to 128, and the
  body of the tree stayed within about 50 ps per module.
* x3: without insertion delay the builder balances nothing, so the tree is
  200 ps shorter but the gated registers land up to 240 ps after the free ones.
* x4: ``-balance_levels`` changed nothing here.
* x6 (``CTS_BUF_DISTANCE = 60``): the builder places its own repeaters. Up to
  then a register's clock went through up to 29 cells, with chains of BUFx6f
  and BUFx16f from the builder's long-wire repair on one branch. Every module
  came 30 to 45 ps earlier, with the same spread.
* x7 (``post_cts.tcl``, balance): after the hook's own steps the top's
  registers stood at 887.9 ps and the tiles' at 849.5 ps (pin plus the view's
  internal latency), so one BUFx24 went ahead of the clk trunk's root, which
  left +5.7 ps; ring_clk went from +24.5 to -8.2 ps with one stage.

x7 went on into repair and stopped there on a setup slack of -80 ns at
``u_tile_3/scan_in[3]``: a multicycle on the scan links into the tiles, which
we had added to the flow's SDC, met the crossing bound between ``clk`` and
``ring_clk``. The flow's SDC now bounds those links with a max delay of the
shift period, as the other modes do; on x7's tree that path reads +10,068 ps
of setup and +632 ps of hold.

Left out: the two outliers of x1 and x6 (``u_cand_output`` and ``u_reader``
registers at 1,000 to 1,050 ps behind one long leaf net) were not chased
further; the hook's pin-strip step moves the candidate registers' leaves.
