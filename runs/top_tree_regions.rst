Top: clock tree by regions
==========================

Run 6's tree step spread the top's ``clk`` registers from 757 to 997 ps of
late arrival at the slow corner, and its repair then inserted 3,990 hold
buffers. We rebuilt the register tree from regions and tried it on run 6's
third placement (``3_place.odb`` with its tile views, the one whose merge
strip the legalizer had crowded at its ends, ``runs/top_clock_redesign.rst``)
in scratch folders. The scripts of these trials are kept apart from the
flow; run 6's routed top was built with the tree of
``runs/top_tree_trials.rst``.
The trials stop the post-tree hook before repair (``CTS_TREE_ONLY=1``)
unless marked otherwise. Figures are late arrivals of the register clock
pins at the slow corner with placement parasitics, read by a scratch
script, without lockup latches, tiles and banks. Tile and bank offsets come
from the clock report (``scripts/top/clock_tree.tcl`` without SPEF), which
reads each pin halfway between its early and late arrival. These are not
sign-off figures.

Cause
-----

Run 6 built one tree over the west region and the spine. Its log shows
the builder splitting the net into a gate tree and a register tree, and
the register tree spanning 557 um, whose first branches ran 140 um::

    [INFO CTS-0011]  Clock net "clk_core_root_net" for macros has 857 sinks.
    [INFO CTS-0011]  Clock net "clk_core_root_net_regs" for registers has 2237 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 265.7 um.
    [INFO CTS-0025]     Width:  557.4900.
    [INFO CTS-0034]     Segment length (rounded): 140.
    [INFO CTS-0036]  inserted 210 delay buffers

The registers do not fill that span. They stand in the pin strip, by the
bank columns and in the merge strip west of x = 290 um, and in one spine
stage near x = 560 um, so the H-tree reached them through long branches
that the builder and then the hook's long-wire repair (97 buffers in 65
nets, RSZ-0048) filled with repeater chains. The 857 gate copies hung on a
second tree, clustered four at a time over up to 266 um, and the builder
matched that tree to the register tree only in its mean latency, with 210
delay buffers. Below the gates, each ICGx1 copy drove up to 16 registers.
On its own it took 100 ps and passed a 180 ps slew at 13 to 16 loads, and
the builder had put two more buffer levels under every gated net. A
register's clock went through 21 to 28 cells.

Fix
---

``cts.tcl`` now makes every leaf driver look alike, then splits the
register tree into regions:

* Each gate copy is sized by its load (ICGx2 up to 4 registers, ICGx3 up to
  8, ICGx4 above), which takes 52 to 65 ps at the slow corner.
* The free-running registers get a BUFx4f leaf (53 ps) over groups made
  like the gates' (at most 16 registers over 20 um), 291 leaves for 2,192
  registers.
* Each bank gets a buffer beside its clock pin on the register tree.
* The leaf drivers are split into regions: the input registers and the
  output registers of the pin strip, the three bank-pair columns, the merge
  strip, the spine stage and the lockup latches at the tiles' scan inputs.
  Each region has a root at the middle of its leaf drivers, fed from the
  port's core buffer by its own line of BUFx24 at most 60 um apart.
* The builder builds only the region nets, ``ring_clk``'s register net and
  ``tck`` (``-clk_nets``), with insertion delay off, so the nets below the
  gates and leaves stay as they are.

``post_cts.tcl`` then aligns the regions on the latest one with BUFx24
stages ahead of their roots and a last stage of the size that lands
nearest. The input registers aim 20 ps before the mean, as the pin-strip
step did before. The gate trim stays, and each bank buffer is sized
(BUFx4 to BUFx24) to land its bank nearest the mean. The tile balance
compares the tiles with the top on the clock report's own measure. The
branch split, the long-wire repair, the pin-strip re-parenting and the
bank search are gone.

Trials
------

=========  ===========================================  ==========  ==========  ===========  ===========  =====  =====
trial      change                                       registers   p10..p90    tiles (clk)  banks        delay  cells
=========  ===========================================  ==========  ==========  ===========  ===========  =====  =====
t0_base    run 6's scripts                              797..997    876..913    -7 to -4     -128 to -36  210    21-28
x1         regions, BUFx24 stages at the region roots   810..899    not read    -28 to -25   +38 to +59   21     not read
t1         x1 with a trim stage, bank buffers sized,    771..853    796..818    +14 to +17   -5 to +20    24     18-20
           tiles on the report's measure
=========  ===========================================  ==========  ==========  ===========  ===========  =====  =====

Registers and p10..p90 are late arrivals in ps, tile and bank offsets are
ps from the register mean in the clock report. Delay counts the buffers
that only add latency on ``clk``: the builder's (CTS-0036) in t0_base, and
the hook's stages in x1 (12 at the region roots, 9 behind the core buffer)
and t1 (17 at the region roots, 7 behind the core buffer). Cells count a
register's clock path from the port. x1 was run in a session of our own
with the slow corner only, and balanced the tiles on late arrival alone,
while the report reads halfway between early and late. In t1 the tile
balance scales the tile's internal latency to the top's late arrival by
the SDC's derates, because with both corners loaded the early arrival reads
the fast corner.

Per region after the builder, before any stage (x1), the registers spread
by 18 to 31 ps from the tenth to the ninetieth percentile, and the regions'
means lay from 433 ps (column 2) to 558 ps (inputs). In t1 the modules read
(late arrival, ps):

==============  =====  =====  =====  =====
module          min    p10    p90    max
==============  =====  =====  =====  =====
u_rank_merge    770.6  795.4  815.8  826.9
u_binner        787.7  798.4  828.8  853.0
u_event_table   795.8  801.3  816.9  819.3
u_hit_input     774.5  780.4  819.1  820.8
u_spine_bc_1    801.6  805.8  809.6  811.3
==============  =====  =====  =====  =====

``ring_clk``'s tiles land within 2 ps of its registers, after 12 stages
behind its core buffer. ``tck`` spreads by 18 ps.

With repair
-----------

We ran t1's scripts once more through the hook's repair (t2). Its log
reads::

    [INFO RSZ-0094] Found 208 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1691 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4278 hold buffers.

===========================  ========  ========
figure                       run 6     t2
===========================  ========  ========
setup WNS after repair (ps)  -189      -129.4
setup TNS after repair (ps)  --        -4,534
hold endpoints (RSZ-0046)    1,739     1,691
hold buffers (RSZ-0032)      3,990     4,278
===========================  ========  ========

The TNS is the endpoint sum that repair_timing reports, over 59 endpoints
still short. We did not read run 6's TNS here.

The tree did not bring the hold repair down. Followed forward to the first
cell that is not a hold buffer, t2's hold buffers sit before the input
port buffers and the glue behind them (1,438), ``u_ring_node`` (382, the
tiles' ring outputs), ``u_hit_input`` (350), ``u_rank_merge`` (303, the
tiles' rank outputs), ``u_track_input`` (190) and ``u_binner`` (141), and
none before a bank. These are the port paths, with a minimum input delay of
0 at the mean, and the paths out of the tiles, whose fast view gives a
short clock-to-output. They need the same delay however tight the tree is,
so the next step for hold lies at the ports and the tile boundary, not in
the tree.

The setup misses are not skew either. Before repair, t1's worst path runs
from ``u_rank_merge/head_count[1][11]`` to ``u_rank_merge/sel_mask[17]``,
both below the merge region's root (808.4 ps launch, late), with 1,516 ps
of data path and -626 ps of slack, where run 6 read -714 ps before repair.
The merge select needs fewer levels of logic or another pipeline stage.

Not checked
-----------

Everything above is at the slow corner on placement parasitics. The fast
corner, the routed tree, the clock slew limit at every pin, and hold in
shift mode at the lockups (whose region is left unbalanced) were not
checked. The tile offsets rest on the tile's Liberty view of run 6.
