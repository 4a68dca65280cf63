Top clock tree and hold repair after the tree
=============================================

The routed top of this revision (commit 0adc87b up to the tree, recorded in
``top_stitched_route.rst`` and called run 3 below) built its clock tree with the stitched chains, the tile trunks
and the banks hung on the register tree by ``post_cts.tcl``. Its repair after the
tree ran out of hold buffers:

::

   [INFO RSZ-0046] Found 1866 endpoints with hold violations.
       final |  0 | 7728 |  0 | +0.7% | -178.683 | -59878.531 | u_bank_6/u_sram/wd_in[14]
   [INFO RSZ-0032] Inserted 7728 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

We reran the clock step from run 3's placement with the same scripts and got a
byte-identical database, so every trial below starts from that placement and
differs only in the post-tree hook. All figures
come from the flow's SDC (``top.sdc`` without a mode) with placement parasitics
and ``set_wire_rc -clock -layer M5``, one corner a session. Arrivals are late
arrivals, so they carry the SDC's 1.05 derate.

Clock arrivals
--------------

The top's 7,721 registers and lockup latches on ``clk`` arrive between 658 and
1,074 ps at the slow corner (mean 877 ps, standard deviation 52 ps) and between
400 and 665 ps at the fast corner (mean 509 ps, 36 ps). The tree is 17 to 28
cells deep. Every free-running register passes eight delay buffers
(``delaybuf_211_clk`` to ``delaybuf_218_clk``, 269 ps at the slow corner) that
the tree builder added at the root of the register net to balance it against
the gated branches, and every path carries three to seven repeaters from the
long-wire repair.

.. list-table:: Groups of registers, mean late arrival against the top's mean
   :header-rows: 1

   * - group
     - registers
     - slow (ps)
     - fast (ps)
     - cause
   * - ``u_binner`` behind gates
     - 1,584
     - -22 (earliest 658)
     - -22
     - gates tapped early, registers of one gate spread over 300 um
   * - ``u_rank_merge`` behind gates
     - 2,744
     - -9 (earliest 666)
     - -9
     - as above (``g_land[3..4].g_entry[4]`` gates at -202)
   * - spine stages (``u_spine_bc``, ``_trk``, ``_rank``)
     - 712
     - -11 to +2
     - +4 to +15
     - balanced
   * - ``u_reader``
     - 309
     - +12
     - +21
     - leaf below the banks' loaded branch nets
   * - ``u_counters``
     - 101
     - +73
     - +63
     - same branch
   * - ``u_hit_input`` free-running
     - 138
     - +42
     - +37
     - pin strip, six repeaters
   * - ``u_track_input`` free-running
     - 65
     - +179
     - +148
     - pin strip, seven repeaters
   * - ``u_cand_output``
     - 66
     - +171
     - +141
     - pin strip, seven repeaters, 604 um from the root

The 124 clock gates receive the clock between 339 and 800 ps at the slow corner,
and their own subtrees take 128 to 442 ps. The tree builder balances each gated
branch only coarsely, so a gate whose registers are spread over 300 um is tapped
at 340 ps and still lands 200 ps early. The binner's write buffer entries are
such gates (``g_buffer[11].g_entry[1].u_high_gate``, 30 registers over 299 um).

The late west branch is partly our own doing. ``post_cts.tcl`` hung banks 0
and 1 on ``clknet_3_0_0_clk_core_root_net_regs`` with 75 and 55 um of wire, and
banks 4, 5 and 8 on its parent. The added load slows every leaf below those two
nets, so the reader, the counters and the candidate registers arrive 45 to 120 ps
later than they do with the banks hung elsewhere (input of ``wire15950`` 887 ps
against 774 ps in the bank window trial below).

Sign-off holds the registers on port paths to 5% of the period (50 ps) around
the mean at every corner, so the pin strip fails that check by up to 129 ps as
it stands. It also limits the clock-pin slew at the typical corner to 60 ps. With
placement parasitics at the typical corner, 155 clock pins are over it in run 3,
the worst being the banks' own clock pins (``u_bank_0/u_sram/clk`` 234 ps), which
hang on their branch nets through 19 to 77 um of bare wire.

The tile trunk's H is not symmetric either. The long-wire repair added a repeater
to the west leg and to two taps, so the tiles' clock pins see 591 ps (tiles 6
and 7), 613 ps (tiles 2 to 5) and 636 ps (tiles 0 and 1) at the slow corner.

Banks
-----

A bank's clock must stay early enough for its own input hold (50 ps at every
corner plus 8 ps of uncertainty) against the earliest register that writes it,
and late enough for the hold of the reader registers that capture its read
data. The bank's Liberty view is a single typical view, so its clock-to-output
(218 ps) does not scale with the corner while the tree does. The window
therefore sits differently at each corner.

.. list-table:: Run 3 banks before hold repair (late arrivals, ps)
   :header-rows: 1

   * - bank
     - bank clock slow / fast
     - binner data slow
     - reader capture slow
     - window slow
     - window fast
   * - 0
     - 934 / 586
     - 711 to 905
     - 916 to 1,074
     - none (862 to 728)
     - none
   * - 1
     - 920 / 573
     - 834 to 916
     - 916 to 1,074
     - none
     - none
   * - 2
     - 1,080 / 652
     - 846 to 894
     - 916 to 1,074
     - 834 to 845
     - 436 to 442
   * - 3
     - 980 / 604
     - 747 to 885
     - 916 to 1,074
     - none
     - none
   * - 4
     - 784 / 476
     - 829 to 898
     - 916 to 1,074
     - none
     - none
   * - 5
     - 769 / 462
     - 864 to 912
     - 916 to 1,074
     - none
     - none
   * - 6
     - 1,045 / 647
     - 731 to 916
     - 850 to 908
     - 722 to 726
     - 343 to 390
   * - 7
     - 1,059 / 660
     - 776 to 883
     - 850 to 908
     - 711 to 763
     - 348 to 410
   * - 8
     - 786 / 478
     - 867 to 917
     - 850 to 908
     - 679 to 862
     - 326 to 450
   * - 9
     - 708 / 431
     - 778 to 929
     - 850 to 908
     - 678 to 782
     - 325 to 410
   * - 10
     - 831 / 509
     - 884 to 933
     - 850 to 908
     - 690 to 879
     - 340 to 460
   * - 11
     - 902 / 547
     - 658 to 885
     - 850 to 908
     - none
     - 353 to 363

The window is taken from each bank's worst input hold, input setup, read hold
and read setup slack, moved linearly with the bank's clock. Six banks have no
window at one corner or both, because one bank's own writers already spread over
up to 230 ps and its readers arrive late. Of the six with a window at both
corners, only banks 8, 9 and 10 have a free-running tree node inside it (bank 9
at 82 um). Banks 2, 6 and 7 would need a branch of their own, and banks 0, 1, 3,
4, 5 and 11 need their writers and readers closer together first.

Hold buffers
------------

We traced each of the 7,728 buffers forward to the endpoints that failed hold
before the repair, sharing a buffer equally where it feeds several.

.. list-table:: Run 3 hold buffers by endpoint
   :header-rows: 1

   * - endpoint
     - launched from
     - buffers
   * - bank ``wd_in``
     - ``u_binner`` behind gates
     - 3,997
   * - bank ``addr_in``, ``we_in``, ``ce_in``
     - ``u_binner``
     - 458
   * - ``u_hit_input`` and ``u_track_input`` D
     - ``hit_data``, ``track_data`` and other input ports
     - 1,846
   * - ``u_rank_merge`` D
     - ``u_rank_merge`` behind gates
     - 402
   * - ``u_reader`` and ``u_event_table`` D
     - ``u_event_table`` and ``u_binner`` behind gates
     - 508
   * - ``u_ring_node`` D
     - ``ring_in_*`` ports
     - 155
   * - scan SI pins
     - neighbours in the chain
     - 249
   * - other
     -
     - 113

So 58% of the buffers sit on bank inputs and 24% on the pin strip's inputs. Both
come from the arrivals above: early gated writers against late banks, and late
pin-strip registers against port budgets that count from the mean arrival.

Trials
------

Each trial reran the clock step and its repair from run 3's placement, except
the delay-cell trials, which reran only the hold repair.

Bank window
   Each bank is hung on the free-running clock net, within 150 um of its clock
   pin, that gives the best worst slack over its input and read paths at both
   corners. Eight candidates are timed for each bank.

Gate trim and bank window
   Before the banks are hung, every clock gate whose registers arrive more than
   20 ps ahead of the top's mean gets ``BUFx4_ASAP7_75t_R`` buffers in front of
   its clock pin (45 buffers in all).

Gate trim, pin strip and bank window
   As above, and before the banks each free-running leaf buffer of the pin
   strip takes its input from the free net within 100 um that brings its
   registers closest to the mean (four candidates timed for each of 14 leaves).

Delay cells
   The hold buffers are removed and the hold repair is run again with
   ``HB1xp67`` to ``HB4xp67`` allowed, on run 3 and on the gate trim trial.

.. list-table:: After the tree, flow SDC (WNS and TNS in ps)
   :header-rows: 1

   * - database
     - hold cells
     - slow setup WNS / TNS / ends
     - slow hold WNS / TNS / ends
     - fast hold WNS / TNS / ends
     - register spread slow
   * - run 3
     - 7,728 BUFx2 (limit)
     - -67 / -301 / 14
     - -141 / -16,054 / 356
     - -170 / -56,946 / 809
     - 658 to 1,074
   * - bank window
     - 7,718 BUFx2 (limit)
     - -136 / -16,057 / 241
     - -43 / -43 / 1
     - -94 / -1,020 / 120
     - 658 to 1,021
   * - gate trim and bank window
     - 7,725 BUFx2 (limit)
     - -67 / -234 / 12
     - +9 / 0 / 0
     - -17 / -48 / 6
     - 786 to 1,051
   * - gate trim, pin strip and bank window
     - 6,531 BUFx2
     - -67 / -408 / 15
     - -70 / -214 / 4
     - -77 / -1,014 / 67
     - 786 to 1,085
   * - run 3, delay cells
     - 5,323 HB4xp67, 10 BUFx2
     - -67 / -713 / 46
     - -115 / -519 / 8
     - -135 / -6,974 / 212
     - 658 to 1,074
   * - gate trim and bank window, delay cells
     - 3,250 HB4xp67
     - -67 / -1,828 / 85
     - -71 / -71 / 1
     - -48 / -197 / 15
     - 786 to 1,051

Before any hold repair the worst bank input was -257 ps at the fast corner in
run 3, -88 ps with the bank window and -92 ps with the gate trim as well. After
repair every bank passes hold at both corners in both trials, against nine banks
still failing in run 3. The setup worst of -67 ps is a scan path into
``u_tile_7/scan_in[3]`` in every database. In the bank window trial the repair
spent its buffers on the pin strip's input paths as well, and they cost the
450 ps input budget (``hit_data`` to ``u_hit_input``, -136 ps). The delay cells
need a third to a half fewer cells, but they are too coarse for the input ports,
where they broke setup by up to 54 ps.

Moving the pin strip's free leaves brought ``u_cand_output`` to +19 ps and
``u_track_input`` to +24 ps at the slow corner, and the repair then finished
below its buffer limit with 6,531 buffers. The gated ``u_hit_input`` registers
were left where they were and still arrive up to 1,085 ps (+59 ps on average),
and the repair left 67 endpoints at the fast corner, mostly 8 ps short at bank
3 and inside the pin strip. This trial shows the direction, not yet a gain over
the gate trim alone.

Next run
--------

We take the gate trim and the bank window into ``post_cts.tcl``. The pin strip
should get a clock of its own that lands at the mean, gated registers included,
because its registers are still 20 to 60 ps late after the trim, its input
paths are where repair and setup meet, and sign-off holds them to 50 ps. Delay cells help only where setup slack is large, such as the banks'
inputs, so they should be placed there by script rather than freed for the whole
repair. The trunk's repeaters should stay out of the long-wire repair so that the
four taps match. Each bank should reach its chosen net through a buffer placed
at its clock pin, since the bare bank wires break the slew limit in every trial
(153 pins over 60 ps with the gate trim and bank window, the worst 177 ps at
``u_bank_11/u_sram/clk``), and the window search must then count that buffer.

Not checked
-----------

No trial went past the clock step, so global route, the routed parasitics and the
sign-off modes were not run. The flow SDC merges the modes, so some bank and
BIST paths above never meet in one sign-off mode. Clock slew was measured only
with placement parasitics at the typical corner. The platform bars the HB cells
through its don't-use list, and we did not check sign-off against them.
Smaller clustering diameters and other tree-builder settings were not tried on
this placement. The bank's timing is a typical-only view, so every bank figure
is an estimate.
The trial hooks, their databases and logs are not in the repository.
