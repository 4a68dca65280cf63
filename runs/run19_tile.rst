Run 19: the tile rebuilt with the synchronizers' setup uncertainty
==================================================================

The tile's constraints gave the first stages of the two configuration
synchronizers (``u_config.u_ack_sync.meta`` and
``u_config.u_request_sync.meta``) a hold uncertainty of 124 ps at their
clock pins in shift and in the flow's own mode, and no setup uncertainty
there. An uncertainty on a pin takes the place of the clock's at that pin,
for setup and hold each, so those two setup checks had none, below the
specification's 30 ps. A two-flop test in ``sta`` showed it: with the pin's
``-hold 124`` alone the setup report has no uncertainty line, and with
``-setup 30`` added on the pin it reads -30 ps, as with no pin setting at
all. At 7ed06af the pins take ``-setup`` with the clocks' value as well
(constraints/road_tile/tile.sdc). On the tile below, sign-off's effective
SDC for shift lists both, setup 0.030 ns and hold 0.124 ns on each pin.

``make final tile-eco`` ran in main at 7ed06af with build/ a link to an
empty folder, on 8 threads. Beside it, the same commands ran in a clone at
92d09be (the constraints before the change), also on 8 threads, to see
where the two layouts part.

Times (UTC, 30 December)
------------------------

========================================  ==============  =========
step                                      from, to        time
========================================  ==============  =========
synthesis, floorplan, placement            18:48 to 18:59  11 min
tree step, global route                    18:59 to 19:11  12 min
detailed route (shared cores to 20:22)     19:11 to 20:53  1 h 42 min
fill, extraction, GDS                      20:53 to 20:56  3 min
ECO, stopped on DRT-1231                   20:56 to 21:02  6 min
ECO of cabec2a                             21:03 to 21:07  4 min
chains, clock report                       21:07 to 21:08  1 min
``signoff run -j 8 --record``              21:08 to 21:43  35 min
========================================  ==============  =========

The two runs shared the machine's 15 cores with 16 threads until the clone
at 92d09be was stopped at 20:22, in its detailed route; the route of this
run took 4 optimization passes and 1 h 42 min (run 16's whole tile took 48
min on 8 threads alone).

Where the layouts part
----------------------

With the same thread count, the two runs wrote identical synthesis
netlists and identical databases through floorplan, power grid and I/O
placement. From global placement on (3_3_place_gp.odb) they differ: the
placement is timing-driven, and the two synchronizer setup checks now end
30 ps earlier in the flow's timing. So this tile is not run 16's tile, and
the top of run 18, which holds run 16's tile, is not a top of this tile.
No top has been laid out with it.

Route and ECO
-------------

Detailed route: 11,376, 2,130, 1,637, 89, 5, 2, 2 and 0 violations after
its passes; wire length 145,768 um. The ECO found everything met before any
repair (setup +74.96 ps SS, +246.74 ps FF; hold +23.93 ps SS, +6.07 ps FF;
no slew or load violation), changed no cell and rerouted no net. Its
detailed route on the read-back database then stopped on DRT-1231 (no
access point for ``u_accum/g_slot[1].mask_q[27]$_DFF_P_/SE``), a pin that
the flow's route had reached. Since cabec2a the tile's ECO runs the
detailed route only when it has rerouted a net; otherwise the flow's
routing stands, and the ECO reads the same timing after it
(reports/.../eco/eco.txt: "no net rerouted, so no detailed route: the
flow's routing stands").

Sign-off
--------

``signoff run signoff/road_tile.toml -j 8 --record`` on this tile at
7ed06af with the ECO change of cabec2a in the working tree (committed as
cabec2a right after, same content):

::

    SIGNOFF PASS road_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=26320 die_area_um2=8823.2 core_area_um2=8538.6 cell_area_um2=4423.6
      wire_length_um=1.4577e+05 power_mw=6.4094 period_ns=1 setup_slack_ns=0.07496
      hold_slack_ns=0.006072 timed_endpoints=35156 exceptions=7 excepted_endpoints=1320 max_delays_ns=11

Figures beside run 16's tile (run 18's record):

=================================  ==================  ==================
figure                             run 16's tile       run 19
=================================  ==================  ==================
setup, func, SS                    +72.3 ps            +74.96 ps
hold, FF                           +5.6 ps             +6.07 ps
cells in the final netlist         29,931              29,939
cell area                          4,420 um2           4,423.6 um2
IR drop, VDD                       0.32%               0.31%
power in the workload (TT)         6.36 mW             6.41 mW
port skew of clk, func, SS         15.6 ps             12.1 ps
mutants, all and control           28/30, 19/20        28/30, 19/20
=================================  ==================  ==================

The bench check notes that its runs took 78 s in all under ``-j 8``,
beside the other checks. ``make tile-figures`` at cabec2a on this tile:
utilization 52.2% of a 8,539 um2 core, SLVT 0.3% of 29,939 cells, 4 chains
of 1228 to 1229 flops (0.08% apart), clk insertion 316 ps and skew 62 ps
with the port registers +12 ps from the mean at SS (177 ps, 42 ps, +10 ps
at FF).

Picture
-------

``doc/images/road_tile_routed_run19.png`` is the flow's own final picture
of this tile (reports/asap7/road_tile/base/final_all.webp.png, written by
its report step), scaled with ``convert final_all.webp.png -alpha off
-resize 900x -colors 64 -strip``. The cells fill the north half and the
middle of the core; the south-west and south-east corners hold only fill
and the power grid.

Release bars
------------

``signoff run signoff/road_tile.toml -j 6 --release --out
build/signoff_release/road_tile`` at 7f6d73a on the same tile, beside a CI
run, 21:46 to 22:26: ``SIGNOFF PASS road_tile: 29 passed; not applicable:
macros, antenna, rebuilt, levels, faults``. Its record check compared 17
figures with runs/signoff.csv and passed.
