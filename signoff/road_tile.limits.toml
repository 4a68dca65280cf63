# Road matcher tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"

# Planned size is 26,000 cells a tile, with this ceiling twice that. Seven
# track slots (synthesized 26,320 cells) come nearest that size.
cells = 52000

[limits]
# 3% at 1.25 times full-occupancy power is 2.4% at the workload's power.
# The drops of the two levels add. First shared as 0.8% inside the tile and
# 1.6% in the top; the routed tile dropped 0.32%, so the share is now 0.6%
# inside the tile and 1.8% in the top.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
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
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: a 2:1 rectangle at 52% utilization. The tile routed
# at the frozen RTL holds 4,426 um2 of cells and taps; at 52% +-1 point that is
# a core of 8,351 to 8,678 um2, and with the 1.08 um and 0.54 um margins a die
# of 8,630 to 8,970 um2. The project's own script measures the utilization.
[[goal]]
figure = "die_area_um2"
min = 8630
max = 8970
