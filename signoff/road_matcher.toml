include = ["signoff/road_matcher.limits.toml", "signoff/road_matcher.ports.toml", "signoff/road_matcher.sources.toml", "signoff/road_matcher.crossings.toml"]
design = "design.json"

# The tile's whole run, which levels reads (signoff run ... -D tile_run=FOLDER)
[vars]
tile_run = "build/signoff/road_tile"

[files]
synth = "build/road_matcher/synth.v"
odb = "build/road_matcher/final.odb"
gds = "build/road_matcher/final.gds"

# The ECO of make top-eco may only size and buffer the routed top
[frozen]
start = "build/road_matcher/results/asap7/road_matcher/base/6_final.odb"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/road_matcher/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/road_matcher/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/road_matcher/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/road_matcher/bist.sdc"]

# SRAM model: writes replace the word, and a plusarg plants a stuck-at fault for the BIST test
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "road_tile"
lef = "build/road_matcher/tile_views/road_tile.lef"
gds = "build/road_tile/final.gds"
report = "$tile_run/report.json"
lib = { slow = "build/road_matcher/tile_views/road_tile_slow.lib", typical = "build/road_matcher/tile_views/road_tile_typical.lib", fast = "build/road_matcher/tile_views/road_tile_fast.lib" }

# Lockup latches between clock branches of a scan chain, added by the stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain crosses between clock branches or domains"

# The stitch rewires the scan ports through the top's own segments
# The stitch also rewires each tile's scan_in pins from the scan_in ports to
# the end of a top segment. Inside a tile they reach only SI pins (make
# scan-in-proof), which scan_en = 0 leaves unread, so they are held alike.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "each chain is a top segment stitched ahead of a tile chain in layout"
