# Road matcher top: the specification's limits.
kind = "block"
kit = "asap7"

# First planned at 15,000 cells of the top's own, with this ceiling twice that.
# Synthesis of the frozen RTL gives 23,974 (the merge's landing registers and
# the banks' write buffers), so the planned size is now 24,000; the ceiling
# stays, and the synthesized netlist may hold 1.5 times it.
cells = 30000

[limits]
# 3% at 1.25 times full-occupancy power is 2.4% at the workload's power.
# The drops of the two levels add. First shared as 0.8% inside the tile and
# 1.6% in the top; the routed tile dropped 0.32%, so the share is now 0.6%
# inside the tile and 1.8% in the top.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Hit stream
[[timing.port]]
name = ["hit_valid", "hit_data*", "hit_keep*", "hit_last"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]

# Track stream
[[timing.port]]
name = ["track_valid", "track_data*", "track_last"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.40]

# Candidate stream
[[timing.port]]
name = ["cand_valid", "cand_data*", "cand_last"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.50]

# Configuration ring, 40% of the ring period
[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*", "ring_in_ready"]
modes = ["func", "shift", "capture", "bist"]
output_pct = [0, 40]

# Sustained full-occupancy workload, one event every 200 cycles
[[goal]]
figure = "bench_event_interval_cycles"
max = 200

# Outline at RTL freeze: a rectangle at 53% utilization, counting cells, taps,
# tiles and banks over the core. The top routed at the frozen RTL holds
# 84,276 um2 of them (tiles and banks 77,870 um2); at 53% +-1 point that is a
# core of 156,066 to 162,068 um2, and with its margins a die of 160,400 to
# 166,600 um2. The project's own script measures the utilization.
[[goal]]
figure = "die_area_um2"
min = 160400
max = 166600
