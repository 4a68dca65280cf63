include = "signoff/road_tile.limits.toml"
design = "designs/road_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/road_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/road_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/road_tile/capture.sdc"]

# Tile port budgets from the mean clock arrival
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "bc_*", "trk_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*", "rank_*", "set_free", "set_ready", "cfg_copied"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.6]
load_ff = 6

[[timing.port]]
name = ["ring_rst_n", "ring_in_valid", "ring_in_data*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func", "shift", "capture"]
output_pct = [0, 40]
load_ff = 6

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[files]
synth = "build/road_tile/synth.v"
odb = "build/road_tile/final.odb"
gds = "build/road_tile/final.gds"

# The ECO of make tile-eco may only size and buffer the routed tile
[frozen]
start = "build/road_tile/results/asap7/road_tile/base/6_final.odb"
keep = ["logic", "pins", "outline"]

# Scan flops replace the functional ones after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched in layout"

# The top's bench runs the tile where it stands: its SRAMs need their model here too
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# Lockup latches between clock branches of a scan chain, added by the stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain crosses between clock branches or domains"

# Configuration copy from the ring node into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.copy_ack", "u_config.copy_request"]
reason = "request and acknowledge of the configuration copy, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_station[*].bend_q", "u_config.g_station[*].smask_q", "u_config.g_station[*].width0_q", "u_config.g_station[*].width1_q", "u_config.g_station[*].twidth_q", "u_config.g_station[*].toff_q"]
reason = "ring registers that stay still while a copy is requested; the core takes them only on the synchronized copy request"
