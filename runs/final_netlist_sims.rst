Simulations on the routed netlists
==================================

``scripts/sim/sims.mk`` runs the project's own simulations on the routed netlists
of both levels. ``make final-sims`` runs the tile's scan shift, the top's scan
shift, the top's BIST and the top's four-state check, and fails if any of them
fails or cannot start. The top's scan shift reads the chain description that
``make top-chains`` traces from the top's final database with the tile's
description for the eight tile copies.

The runs used these netlists:

* the routed, stitched tile (four chains of 1,228 to 1,229 flops, 78 lockups),
* a routed top built without scan stitching, whose ``scan_out`` pins come
  straight from the tile chains, so it serves the BIST and the four-state check
  only,
* the stitched top after placement and after clock tree synthesis, each written to
  Verilog from its database with OpenROAD's ``write_verilog``. The tap cells were
  taken out of the copy that Icarus reads, because the kit has no model for them.

The stitched, routed top did not exist when these runs were made, so every top
run used one of the last three as a stand-in, with the routed tile in its eight
copies.

Results
-------

==================  =====================  ======  ================================
target              netlist                result  time
==================  =====================  ======  ================================
``tile-scan-sim``   routed tile            pass    69 s (67 s build, 1 thread)
``top-chains``      stitched top, placed   pass    2 s
``top-scan-sim``    stitched top, placed   pass    290 s (277 s build, 2 threads)
``top-chains``      stitched top, CTS      pass    2 s
``top-scan-sim``    stitched top, CTS      pass    255 s (242 s build, 4 threads)
``top-bist-sim``    stitched top, CTS      pass    1,210 s (572 s pass, 635 s fault)
``top-xcheck-sim``  stitched top, CTS      pass    315 s
``top-bist-sim``    routed top, no chains  pass    1,103 s (604 s pass, 498 s fault)
``top-xcheck-sim``  routed top, no chains  pass    311 s
==================  =====================  ======  ================================

Each Icarus run peaks at about 4 GB. Lines from the logs::

    scan_tb: PASS  4 chains
    scan_sim tile: PASS, 4 chains of 1228 to 1229 flops, built in 67 s, ran in 1 s
    scan_chains: 32 chains, 1469 to 1471 flops (7733 of this level's own), 170 lockup latches
    scan_tb: pass  IDCODE 17d01001
    scan_tb: pass  TEST_CTRL 001, test_mode set
    scan_tb: PASS  32 chains
    bist: status 0001 after 4 polls: done 1 fail 0 bank 0 address 0
    bist: status 1357 after 4 polls: done 1 fail 1 bank 5 address 77
    netlist_sim xcheck: PASS in 310 s

The top's scan shift enters scan mode through the TAP: a TAP reset with ``tck``
stopped, an IDCODE scan, then ``TEST_CTRL`` written with ``test_mode`` set and read
back, before ``scan_en`` rises. It then flushes ``0011`` through every chain and
shifts a random pattern in and out, and measures each chain's length from the
pattern. The top's 32 chains hold 1,469 to 1,471 flops, each a top segment of 241
or 242 flops followed by one tile chain, with 170 lockups. The traces of the
placed and the CTS database list the same cells in the same order.

The tile's description in ``build/road_tile`` was compared with one traced from the
routed tile database. They are the same apart from the title line, and a trace of
the placed database gives the same cells in the same order, with only the clock
net names changed by the clock tree.

Fixes on the way
----------------

The first BIST and four-state runs on the routed netlists did not compile.
``netlist_sim.py`` names its copy of each netlist after the netlist's folder and
file, and both routed netlists are ``base/6_final.v``, so the tile's copy replaced
the top's::

    base_6_final.v:1: error: 'road_tile' has already been declared in this scope.

The copies are now named by their place on the command line.

The next runs failed at the first check, 2.75 ns after the start::

    NETLIST FAIL: scan_out is unknown with scan off at 2750

With the chains stitched, each ``scan_out`` pin shows the last flop of a tile
chain, which is a data register without reset (``u_ranker/station_count[97]`` on
tile chain 0). That is not a control output, so the four-state bench no longer
checks ``scan_out``. The synthesized netlists that the bench was first run on had
their ``scan_out`` pins tied, which is why the check passed there.

=============================  =============  ==========
run                            before fixes   after
=============================  =============  ==========
BIST, routed top and tile      no compile     pass
BIST with ``+fault=5,77,13``   no compile     bank 5, address 77
four-state check               fail, 2.75 ns  pass
=============================  =============  ==========

Scan enable exception
---------------------

The flow's constraints give ``scan_en`` a setup multicycle of 10 ``clk`` cycles
into the ``clk`` flops, at both levels. The scan bench now checks that no rising
``clk`` edge comes within 10 ns of a change of ``scan_en``. The plusarg
``+enable_lead=NS`` sets the time from ``scan_en`` rising to the first shift edge
(15 ns by default). On the routed tile it failed at 7 ns and 9.9 ns and passed at
10 ns and 15 ns::

    scan_tb: FAIL  clk rose 7.0 ns after scan_en changed, inside the 10.0 ns multicycle

Bad inputs
----------

Each target was run once on a bad input and failed. ``scripts/sim/bad_input.py``
writes the broken copies, and the targets take them through their variables
(``TILE_SIM_NETLIST``, ``TOP_SIM_NETLIST``, ``TOP_SIM_DB``,
``TILE_SCAN_DESCRIPTION``, ``TOP_SCAN_DESCRIPTION``), for example::

    python3 scripts/sim/bad_input.py x-output TOP_NETLIST build/sims/bad/top_x.v --port hit_ready
    make top-xcheck-sim TOP_SIM_NETLIST=build/sims/bad/top_x.v SIMS_WORK=build/sims/bad

==================  ======================================  ==============================================
target              bad input                               what it printed
==================  ======================================  ==============================================
``tile-scan-sim``   routed tile, SI nets of chain 0 flop    ``FAIL  chain 0 length 1228 described, -1
                    600 and chain 2 flop 700 swapped        measured, 36 flush and 621 pattern bits wrong``
                                                            and the same for chain 2
``tile-scan-sim``   ``+enable_lead=7``                      ``FAIL  clk rose 7.0 ns after scan_en changed``
``top-chains``      tile description without chain 3        ``FAIL  chain 3 enters u_tile_0 chain 3, and no
                                                            description of road_tile gives its length``,
                                                            for each of the eight tiles
``top-scan-sim``    description with chain 9 one flop       ``FAIL  chain 9 length 1472 described, 1471
                    longer                                  measured, 32 flush and 748 pattern bits wrong``
``top-scan-sim``    placed top, SI nets of chain 3 flop 50  ``FAIL  chain 3 length 1471 described, -1
                    and chain 20 flop 60 swapped            measured`` and the same for chain 20
``top-bist-sim``    bank 5 ``wd_in[13]`` tied to 1          ``bist: status 0017 after 4 polls: done 1 fail
                                                            1 bank 5 address 0`` and ``NETLIST FAIL: BIST
                                                            failed with no fault planted``
``top-xcheck-sim``  ``hit_ready`` driven to X               ``NETLIST FAIL: a core control output is
                                                            unknown at 2750``
==================  ======================================  ==============================================

Not run
-------

* Every top target on the routed, stitched top, which did not exist yet. The CTS
  stand-in has the top's clock tree but not the buffers and resizing that routing
  and its repair add.
* All of these are zero-delay simulations. The kit has Verilog only for its RVT
  cells, so the Icarus runs read LVT and SLVT cells as their RVT twins, and the
  Verilator runs take the cells' functions from the typical Liberty files.
