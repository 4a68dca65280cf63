Tile: the 52% outline to GDS and a whole sign-off
===================================================

The tile was rebuilt from synthesis to GDS in the outline of commit bf9158e
(die 131.76 x 65.88 um, core 129.6 x 64.8 um), with the tile RTL of commit
0da2348, in about 55 minutes on 8 threads. The tree step inserted 2,508 hold
buffers, and global route 161 more. Global route left one endpoint short:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final | ... | -27.222 | ... | u_config.u_ack_sync.meta$_DFF_P_/SI

The whole ``signoff run signoff/road_tile.toml --record`` (26 minutes on 4 cores)
then failed two checks of 26:

::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 3 pins over; worst u_store/u_time_gate.u_icg/ENA 0.3248 ns (at most 0.32)
   FAIL  slack        43 of 45 items passed
         fail setup/func/SS: -0.00336 ns (at least 0), scan_in[3] to u_config.u_ack_sync.meta$_DFF_P_/SI

Every other check passed, among them bench, coverage (100% of lines and
branches), mutants, gatesim, equiv, crossings, drc, lvs, ir (0.32%) and
clocks.

Diagnosis
---------

The setup miss is a scan path in the functional and capture modes, from
``scan_in[3]`` into the first flop of a chain that starts on the ring side
(0.6 ns of port budget after the 337 ps mean arrival, against the 1 ns bound
of a core-to-ring crossing). Outside shift ``scan_en`` holds every scan flop on
its D input, so a path into an SI pin is false there, as the top's constraints
already said for its own scan ports. The tile's constraints now cut ``scan_in``
into ``clk`` flops and ``scan_out`` in func and capture, and bound ``scan_in`` into
``ring_clk`` flops to the ring period, since the crossing check wants every
crossing bounded. ``scripts/scan_in_loads.tcl`` (``make scan-in-proof``) shows on
the final database that each of the four ``scan_in`` ports ends only on an SI pin,
and fails when it is pointed at ``trk_valid``. Shift still times the scan ports at
its 10 ns period.

``signoff run --only slack`` on the same layout with that change (commit
cf85857) passed all 45 items: setup +46.8 ps (func and capture, SS), hold +4.0 ps
(FF).

The three slew misses sit on the time-stamp clock gate's enable in the track
store, 5 ps over the limit. They need an ECO on the routed database.

A repeat of the flow
--------------------

The package ``road_pkg.sv`` that both levels read gained a parameter for the top
(commit ac5904f), which changed the stamps of the tile's synthesis, and a later
``make tile-clock`` started the tile's flow again. Its netlist came out with the
same cells and 226 changed lines, all in the names of the clock tree's nets, and
different database bytes. The run before it was kept: the top's views, the
sign-off run above and the figures all read it. The routed picture in the README
comes from the repeat.

=========================  ====================  =====================
figure                     first outline         this run
=========================  ====================  =====================
die                        129.6 x 64.8 um       131.76 x 65.88 um
utilization (sign-off)     54.0%                 52.7%
placed cells               29,374                29,511
cell area                  4,355 um2             4,393 um2
setup, SS                  +84.9 ps              -3.4 ps, +46.8 ps with the scan exceptions
hold, FF                   +4.8 ps               +4.0 ps
clock insertion, SS        312 ps                314 ps
port registers, SS         19 ps                 27 ps from the mean
power, workload            6.56 mW               6.67 mW
IR drop                    0.27%                 0.32%
=========================  ====================  =====================

The ECO for the three slew misses and the whole sign-off run with the scan
exceptions in place are in ``tile_eco.rst``.
