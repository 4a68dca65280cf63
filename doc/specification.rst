Road matcher specification
==========================

The road matcher takes the drift-tube hits of one barrel wheel and the tracker
tracks of the same events, and reports which tracks have a road of hits in the
four muon stations. Each chip serves one wheel in one of eight time slices, so a
system has 40 chips. A new event arrives every 200 cycles of the 1.0 GHz core
clock, with up to 768 hits and 56 tracks. The design is built in ASAP7 and closed
at the slow corner (SS, 0.63 V, 100 C).

Hits are binned by sector into twelve SRAM banks that hold eight events. Once an
event's tracks have arrived, the reader broadcasts its hits to eight identical
tiles. Each tile holds seven tracks, opens a phi window and a time window for each
track in each station, and sets one bit for every layer hit inside them. The top
merges the eight ranked lists and sends the best 16 candidates. What is seen at the
ports and registers is specified in :doc:`interface`. This page is the plan: the
levels, clocks, data flow, budgets and floorplan, with the derivation of the main
sizes.

Levels and clocks
-----------------

There are two hardened levels. ``road_tile`` is one partition placed eight times
(``u_tile_0`` to ``u_tile_7``). ``road_matcher`` is the top with its own logic, the
twelve banks and the eight tiles.

=============  ==========  ==================================================
clock          period      domain
=============  ==========  ==================================================
``clk``        1.0 ns      core, tiles, SRAMs and BIST (10 ns in scan shift)
``ring_clk``   10 ns       configuration ring, in the top and in every tile
``tck``        40 ns       TAP, top only
=============  ==========  ==================================================

The three clocks are asynchronous to each other in every mode except scan shift,
where the tester drives ``clk`` and ``ring_clk`` from one 100 MHz source. Those two
are then timed together, and a scan chain may cross between them through a lockup
latch. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock.

=========  =============  ===========  =============  ==============================
mode       ``test_mode``  ``scan_en``  ``bist_mode``  ``clk``
=========  =============  ===========  =============  ==============================
func       0              0            0              1.0 ns
shift      1              free         0              10 ns, in phase with ring_clk
capture    1              0            0              1.0 ns
bist       0              0            1              1.0 ns
=========  =============  ===========  =============  ==============================

The tile has the modes func, shift and capture. ``test_mode`` and ``bist_mode``
come from the TAP's test control register, and ``scan_en`` is a pin. It is high
while the chains shift, and shift leaves it free, so that its change between shift
and capture is timed against the 10 ns period.

Data flow
---------

Top units, west to east along the data:

============================  ==========================================================
unit                          job
============================  ==========================================================
``hit_input``                 skid register at the hit pins
``binner``                    packs two hits of a sector into a word, writes the banks
``bank_ram`` (12)             wrapper of one ``fakeram_256x64``, with the BIST port
``event_table``               slots, hit counts, pairing by event number, counters
``track_input``               skid register at the track pins
``reader``                    reads two banks a cycle and broadcasts four hits a cycle
``spine_stage``               pipeline registers of the broadcast, tracks and returns
``rank_merge``                merges the eight ranked lists, pads to 16 beats
``cand_output``               candidate registers at the west pins
``ring_node``                 node 0 of the configuration ring, counters' snapshot
``jtag_tap``                  IEEE 1149.1 TAP with the test control register
``test_control``              crossings between ``tck`` and ``clk`` for test
``march_bist``                March C- over all twelve banks
============================  ==========================================================

Tile units:

============================  ==========================================================
unit                          job
============================  ==========================================================
``tile_input``                input registers at the spine edge
``track_store``               pending and active sets of track windows and masks
``window_calc``               pipelined multiplier shared over slots and stations
``hit_decode``                global cell index and time of each lane
``compare_array``             4 lanes x 7 slots of window comparators
``layer_accum``               32-bit layer mask a slot, double-buffered
``track_ranker``              popcount and sort, ties to the lower slot
``rank_output``               the ranked list to the top, one entry a cycle
``tile_config``               the tile's ring node and its crossing into the core
============================  ==========================================================

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``bank_ram``, ``clock_gate`` around ``ICGx1_ASAP7_75t_R``, ``sync_cell``).

Event budget
------------

Every unit must keep up with one event of 768 hits and 56 tracks in 200 cycles.

=======================  ==================================  =========
unit                     work for a full event               cycles
=======================  ==================================  =========
hit input                192 hit beats and one header        193
reader                   384 words, two a cycle              192
bank, each               32 writes and 32 reads              64
track input              64 beats                            64
window_calc, each tile   8 tracks x 8 products               64
rank_merge               16 beats                            16
=======================  ==================================  =========

The hit input takes a full event in 193 cycles. Once all eight slots are held,
each header also waits for the slot that the reader frees at its last read, which
reaches the hit input a cycle later, so a full-occupancy stream offered back to
back runs at one event every 194 cycles, inside the 200 required.

Latency
-------

An event's first candidate must leave at most 24 cycles after the read of its last
hit word. The spine has a register stage every two tile columns (about 240 um a
hop). The control of every list passes the same number of stages. The entries
themselves skip the return stages that their timing does not need, and land in the
merge one or two cycles before their control.

=======================================  ======  =====
step                                     cycles  total
=======================================  ======  =====
SRAM read, reader register               2       2
spine to the tile input register         3       5
decode, compare, layer accumulate        4       9
popcount, sort, rank output register     4       13
spine return to the merge                3       16
merge select and candidate register      2       18
slack                                    6       24
=======================================  ======  =====

The reader spaces the reads of two events' last words by at least 20 cycles.
Each event then owns the merge for its 16 beats, because the next event's first
ranked entries reach the merge 20 cycles later than this event's did, while its 16
beats take 16 cycles. The merge holds a whole list for each tile in landing
registers addressed by list position (seven entries, one a track slot), since one
tile may supply beats 7 to 13 after seven others have supplied one each. The tiles
send entry ``i`` of their lists in the same cycle, so a merge that pops one entry a
cycle never finds the head it needs missing.

Floorplan
---------

The tiles sit in two rows of four, the north row mirrored (MX) about an east-west
spine. The spine is a strip of logic between the rows holding the ``spine_stage``
registers and ``rank_merge``. The twelve banks stand west of the tiles, and the
stream pins sit on the west edge with ``cand_output`` beside them. Ring, TAP and
scan pins sit on the south edge. Every tile port lies on the tile's spine edge, in
the spine's bit order.

Spine width
~~~~~~~~~~~

About 770 wires leave the spine's west end:

=================================  =====
bundle                             wires
=================================  =====
hit broadcast (4 x 33 + 7)         139
track bus (8 valid + 63)           71
rank returns (8 x 60)              480
tile status (8 x 3)                24
ring, resets, scan                 about 56
=================================  =====

Over the tiles the top routes only on M7, which runs north-south, so every
east-west wire of the spine runs on M2, M4 and M6 inside the strip. Their pitches
(36, 48 and 64 nm in ASAP7) give about 64 tracks a micron together. With half of
them usable after the power grid and vias, 770 wires need 24 um, so the spine is
planned at 24 um or more.

Sizes
~~~~~

Utilization counts standard cells, taps and macros over the core: 52% in the tile
and 53% in the top. The first estimate, which trial synthesis replaces, is 2,900
um2 of cells a tile, so a tile core of 2,900 / 0.52 = 5,580 um2, about 106 x 53 um.
The top then holds eight tiles of about 5,600 um2, twelve banks of 16.72 x 42 um
(8,430 um2 in all) and about 3,000 um2 of its own cells, so its core is about
(44,800 + 8,430 + 3,000) / 0.53 = 106,000 um2.

Synthesis and layout have since replaced those estimates. At ``TRACK_SLOTS = 7``
the tile synthesizes to 3,548 um2 (about 26,000 cells). Scan flops, ties, taps
and port and repair buffers bring it to 3,915 um2 placed, and the tree, hold
buffers and repair at global route to 4,355 um2 routed. At 52% that needs a core
of 4,355 / 0.52 = 8,375 um2, or 129.4 x 64.7 um at 2:1. The first routed tile had a
core of 127.44 x 63.72 um (8,120 um2) in a die of 129.6 x 64.8 um, sized for 4,230
um2, so it routed at 54.0%. A core of 129.6 x 64.8 um (8,398 um2) then routed at
4,425 um2 of cells and taps, 52.7%.

The outlines are settled on those routed figures at the frozen RTL, each a
rectangle at its level's utilization, within one point, as the specification's
die-area goals require (tile 8,630 to 8,970 um2, top 160,400 to 166,600 um2):

- Tile: 4,425 / 0.52 = 8,509 um2 of core. The nearest 2:1 core on the row and
  site grid is 242 rows of 0.27 um by 2,420 sites of 0.054 um, 130.68 x 65.34 um
  (8,539 um2, 51.8% at 4,425 um2), and with margins of 1.08 um east and west and
  0.54 um north and south the die is 132.84 x 66.42 um, 8,823 um2.
- Top: eight tiles of 132.84 x 66.42 um and twelve banks of 16.72 x 42 um hold
  79,013 um2, and the top's own cells and taps held 6,406 um2 when routed (run
  5, 84,276 um2 with 77,870 um2 of tiles and banks), so (79,013 + 6,406) / 0.53 =
  161,168 um2 of core. Two tile rows and the 60 um spine set the core's height at
  193.05 um (715 rows), so it is 834.89 um wide, in a die of 839.21 x 197.37 um
  (165,636 um2) with its 2.16 um margins. The floorplan script derives this from
  the tile's outline, the banks and the routed own area, and also reports its
  estimate from synthesis (the synthesized own cells plus scan flops plus 15%).

The planned size of the top's own logic was first 15,000 cells. Synthesis of the
frozen RTL gives 23,974 (the merge's landing registers and the banks' write
buffers), so the plan is 24,000 cells from synthesis. The ceiling of the
specification's limits stays, and sign-off judges size on the synthesized
netlist. The routed count, with the tree's hold buffers, is a figure in the
README, as are the other figures of the routed top.

Power and layers
----------------

Signals route on M1 to M6 in the tile and on M1 to M7 in the top. M8 and M9 carry
only power. The top's grid is an M8 and M9 mesh under bumps on a 50 um array, VDD
and VSS on alternate sites, so each rail has one bump per 5,000 um2. The mesh lands
on M7 straps over the tiles' supply pins. The static drop limit is 3% at 1.25 times
the power of a full-occupancy event, which is 2.4% at that power, because the drops of the two levels add.
It was first shared as 0.8% inside the tile and 1.6% in the top; the routed tile
dropped 0.32%, so the share is 0.6% inside the tile and 1.8% in the top. Each
SRAM is taken as 3 mW. Flops and clock buffers are RVT, and SLVT is at most 25% of
the cells at each level.

Resets and configuration
------------------------

Each domain has its own reset input, synchronized by two flops in its own domain
and bypassed in ``test_mode``. ASAP7 has no scan flop with an asynchronous reset, so
every core and ring register is reset synchronously. The TAP's flops are not
scanned and are reset asynchronously by ``trst_n``, so the TAP clears with ``tck``
stopped. The tiles receive synchronous resets from the top's synchronizers through
the spine, so all eight leave reset in the same cycle.

A configuration takes effect only through an apply, which copies every node's
registers into its core side and binds them to one event in the top and in every
tile. A core reset clears every core copy, and the stream inputs stay closed until
the next apply has completed. Reset lengths and the effect of each reset on the
other domains are given in :doc:`interface`.

Test
----

The design has full scan and clock gating. Every flop is scanned except the TAP's.
There are 32 chains, set by the tester's pin budget. Each tile has four equal
chains, and each top chain is a segment of the top's own flops followed by one tile
chain, so all 32 are within 2% of each other. Chains are ordered by placement, with
a lockup latch (``DLLx1``) wherever a chain crosses between ``clk`` and
``ring_clk``, between clock-tree branches, or between the top and a tile. The March
C- BIST covers all twelve banks in parallel at 1.0 GHz.

RTL freeze
----------

The RTL is frozen at commit ac5904f, which holds the last changes that the first
full pass called for: the registered apply-waiting flag (review R17) and the core's
settling window that waits for node 0 to be idle (review R18). The bench passes in
full on it, and coverage and mutants run in CI. The tile's spine pin order
(``flow/road_tile/pin_order.txt``) is frozen with it, since the top's floorplan
and the tile's abstract are built on it. A later RTL change needs a reason from a
report, a review row or a failing test, named in its commit. The top's RTL has
changed since for five such failing cases: node 0 took a ring byte offered while
``ring_in_ready`` was low, a broadcast to another address opened the apply hold, a
loss of 128 or more events on one link shifted the pairing, the rest of an event
cut by a core reset opened an event with any number, and a core reset during a
snapshot handshake reloaded the counter capture. The tile's RTL is unchanged.
