Top: clock fixes of the diagnosis, second route (run 4)
=========================================================

The top was rebuilt from synthesis on the views of the tile of
``tile_outline_route.rst``, with the RTL of commit ac5904f (R17 and R18 fixed) and
the flow of commits c760d3f and 96df8c6. The die is 820.31 x 196.29 um.

Clock tree
----------

``post_cts.tcl`` now takes the fixes that ``top_clock_diagnosis.rst`` ranked.
Its log, with placement parasitics and the clock wires on M5:

::

   Kept 28 trunk nets out of the long-wire repair.
   Register tree: 7786 registers, mean late arrival 902.8 ps, 452 free-running nets
   Gate trim: 92 buffers in front of 124 gates.
   Pin strip: 4 of 41 leaves moved, mean 919.8 ps
   Bank u_bank_0/u_sram on delaynet_151_clk, worst slack 12.4 ps over 74 inputs and 61 read endpoints
   ...
   Bank u_bank_9/u_sram on clknet_3_1_0_clk_core_root_net_regs, worst slack -18.9 ps over 74 inputs and 61 read endpoints
   [INFO RSZ-0046] Found 2400 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4106 hold buffers.
   Took 1419 seconds: source flow/road_matcher/post_cts.tcl

Every bank found a net whose worst slack over its inputs and read endpoints, setup
and hold at both corners, was between -19 and +12 ps before repair, against
-257 ps at the fast corner in run 3. The hold repair then finished below its
raised ceiling with 4,106 buffers (7,728 at the ceiling in run 3), and hold met
the flow's 10 ps margin everywhere. Two first tries of the hook were stopped: the
long-wire repair refuses a dont_touch net with an error (RSZ-3006), so each trunk's
feed is now taken off its port for the repair, and the pin-strip step had moved
buffers below a clock gate onto free-running nets, which would have bypassed the
gate, so it now moves only leaves that already hang on a free-running net.

After the tree, setup in the flow's SDC missed at 22 endpoints, the worst
-178.4 ps from ``scan_lockup_26_5`` into ``u_tile_6/scan_in[2]``. That lockup latch
stands at the tile's pin, 400 um from the gated merge register that ends its
segment, and takes that register's clock through seven wire repeaters, 264 ps
after the mean. Outside shift such a link is false, and the top's constraints now
say so for every tile ``scan_in`` pin, with ``make scan-in-proof`` showing on the
tile that each ``scan_in`` ends only on an SI pin.

Global route
------------

The first global route overflowed at the spine's west end and was stopped after
29 extra iterations, when the router had begun to take the tree's non-default
rules off one net at a time:

::

   violation type: Horizontal congestion
       comment: capacity:18 usage:20 overflow:2
       bbox = (322.0500, 78.6600) - (322.6200, 79.2300) on Layer -

With the rules taken off every clock net before the route, 164 cells at x = 317 to
330 um were still one or two horizontal tracks short after five iterations (80
after ten, 46 after fifteen). With M4 and M6 derated by 15% instead of the
platform's 25%, the route ended without overflow after seven extra iterations, at
11.6% of the tracks.

A ``make top-timing`` started too early in another shell ran the global route a
second time on 4 threads and overwrote ``5_1_grt.odb`` while the detailed route,
which had already read the first one, went on. The routed database comes from the
first.

Detailed route
--------------

The detailed route started at 05:24 on 8 threads, beside other runs on the
machine, and was stopped at 07:19 in its fifth pass, because it was not
converging and could not end within the session:

::

   [INFO DRT-0199]   Number of violations = 47044.
   [INFO DRT-0199]   Number of violations = 33227.
   [INFO DRT-0199]   Number of violations = 31984.
   [INFO DRT-0199]   Number of violations = 26220.
   [INFO DRT-0199]   Number of violations = 24628.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1242      0    859      0    105      0     72      0
   Short                0   1672    162   1697     62   2015     63    423     13    260      9     20
   eolKeepOut           0   2220      0   2268      0   4529      0   1404      0    417      0     54

Run 3 routed in 1 h 48 min in all on the same kind of machine. M4 carries the
most violations here, and M4 and M6 are the layers whose derating the global
route of this run lowered from 25% to 15%, so the global route handed the
detailed router more wires on them than it could place. The next run keeps the
platform's derating and lowers the demand at the spine's west end instead, where
the merge's gated trees cross the buses: a partial placement blockage over the
congested cells, or a wider spine.

The cells of the tree step's database in a window of 45 x 55 um around the
overflow (x = 300 to 345 um, y = 70 to 125 um) fill 897 um2 of its 2,475 um2, 36%
against the top's 5% overall. Of them 2,686 belong to ``u_rank_merge``, with 209
clock buffers of its gated trees, 65 hold buffers and about 110 cells of the
first spine stages and the track loader. The merge packs into the spine's west
end, where the tile buses and the spine stages also pass east and west, so its
spread, rather than the routing settings, is the thing to change.

Not done for run 4: detailed route, GDS, sign-off, flat timing, the clock report,
the final-netlist simulations and the hand-off views.
