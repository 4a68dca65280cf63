Tile: track slots against the size plan
=======================================

The size plan is 26,000 placed cells a tile, and ``TRACK_SLOTS`` (tracks per event
are eight times it) moves the size most. With the committed tile flow we placed
the tile at 8 and at 7 slots, from the same RTL with only the package constant
changed.

===============  =================  ==============  ===================
``TRACK_SLOTS``  synthesized cells  placed cells    setup WNS, func
===============  =================  ==============  ===================
8                27,765             27,604          +124 ps
7                26,259             25,872          0 ps
===============  =================  ==============  ===================

Seven slots come nearer the plan (0.5% under, against 6.2% over), so the design
takes ``TRACK_SLOTS = 7`` and an event carries at most 56 tracks. The model, the
generated cases, the testbench and the interface follow the package constant.

With the 7-slot netlist the tile outline was derived again (the floorplan comment in
``flow/road_tile/config.mk``): 3548 um2 at synthesis, 3915 um2 placed, a core of
124.2 x 62.1 um and a die of 126.36 x 63.18 um, placed at 50.6% by
``make check-floorplan``.
