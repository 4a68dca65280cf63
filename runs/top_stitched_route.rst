Top: stitched chains to GDS and a first whole sign-off (run 3)
================================================================

The top was built from synthesis to the clock tree at commit 0adc87b and from
global route to GDS at commit dbff878 (global route without its incremental
repair), on the routed tile's views, with the 32 chains stitched by
placement and the banks hung on the register tree by ``post_cts.tcl``. This is
the run that ``top_clock_diagnosis.rst`` calls run 3. Its databases were lost
with the machine that built it; the figures below were read from its reports
and logs before that, and are not remade by this revision.

Flow
----

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
detailed route, 8 threads              1 h 48 min, 0 violations, peak 29 GB
own cells, final                       36,488 (specification ceiling 30,000)
repair buffers among them              12,012, of which 7,728 hold buffers at the
                                       tree step (RSZ-0060, ceiling reached)
utilization (own script)               53.8% (target 53%)
SLVT share (own script)                11.5%
scan chains                            32 of 1,469 to 1,471 flops (0.14%),
                                       170 DLLx1 lockups
bump sources                           ``make top-sources``: equal to the
                                       committed copy
=====================================  ==========================================

Own checks on the final netlists
--------------------------------

``make final-sims`` passed every run: the tile's scan shift, the top's 32
chains entered through the TAP (flush and a shifted pattern), BIST passing on
all twelve banks and failing at bank 5, address 77 with the fault plusarg, and
the four-state run with no control output unknown after reset.

Flat timing (``make top-flat``), both netlists and every copy's SPEF, one
corner a session:

========  ==============  ==============  ==============
mode      setup WNS, SS   hold WNS, SS    hold WNS, FF
========  ==============  ==============  ==============
func      -92.4 ps        -176.5 ps       -167.6 ps
shift     met             -79 ps          -93 ps
========  ==============  ==============  ==============

The script also failed on its own rule: 3,071 drivers had no parasitics in the
session, so these figures are not a complete reading.

Clock report (``make top-clock``), slow corner: the top's registers on ``clk``
arrive between 551 and 1,068 ps (516 ps apart), the tiles' registers 32 to
80 ps after the mean, the banks 145 ps before to 168 ps after it, and on
``ring_clk`` the tiles 75 to 128 ps after it. The script also counted 599
drivers without parasitics, which it fails.

Whole sign-off
--------------

``signoff run signoff/road_matcher.toml --record`` was stopped before it had
run every check; its record is not in ``runs/signoff.csv``.

Passed: lock, size, structure, placement, design, grid, parasitics, corners,
coverage, bench, lvs, exceptions, constrained, power, macros.

Failed:

==============  ==================================================================
check           what it read
==============  ==================================================================
crossings       nine core flags ANDed ahead of the ring synchronizer (review R17),
                and ``scan_lockup_21_4`` into ``u_tile_5.scan_in[1]``
electrical      slew on 229 pins, the worst ``bist_status`` reset pins at 0.83 ns
                behind ``trst_n``
slack           func setup -74 ps at SS (17 endpoints, the binner's clock-gate
                enables); hold -176 ps at SS and -168 ps at FF (884 endpoints,
                bank ``wd_in``); bist setup -53 ps (lockup latch to a tile's
                ``scan_in``)
clocks          port skew 169 ps (``cand_output`` registers 133 to 462 ps over
                the 50 ps allowed); clock-pin slew 82.7 ps against 60 ps at 204 pins
sdc             ``scan_in`` in bist mode had no input budget
equiv           the 32 tiles' ``scan_in`` pins differ from synthesis, since
                stitching rewires the macros' pins, and ``[[inserted]]`` names
                ports only
gatesim         on the top's synthesized netlist, the tile RTL assertion at
                ``track_store.sv`` line 339 fired at 4 ns: the check counted a
                reset that a synchronizer's random start had pulled low for a
                cycle
==============  ==================================================================

Not reached: mutants, rtl, drc, routing, ir, levels, record, goals.

Fixes taken into the next run
-----------------------------

* R17: ``ring_node`` registers the combined flag in ``clk`` before its
  synchronizer, with its crossing listed (commit 0da2348).
* The RTL checks count a reset only after eight cycles low (same commit).
* The scan ports' budgets apply in every mode, so ``scan_in`` has its input
  budget in bist mode; a lockup latch into a tile's ``scan_in`` is listed as a
  crossing outside shift.
* The clock fixes ranked in ``top_clock_diagnosis.rst``: gate trim, pin-strip
  leaves and banks chosen by timing, a buffer at each bank's clock pin, the
  trunks kept out of the long-wire repair, and a hold repair allowed to finish.
