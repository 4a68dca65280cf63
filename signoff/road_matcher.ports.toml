# Port budgets that the specification's limits leave to the implementation

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Stream readies, registered by the link block like a candidate beat
[[timing.port]]
name = ["hit_ready", "track_ready"]
output_ns = [0.0, 0.50]

# Streams in scan shift, at the functional budgets
[[timing.port]]
name = ["hit_valid", "hit_data*", "hit_keep*", "hit_last"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["track_valid", "track_data*", "track_last"]
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["cand_valid", "cand_data*", "cand_last"]
modes = ["shift"]
output_ns = [0.0, 0.50]

# Scan ports, 40% of the core period. Outside shift the SDC cuts scan_in and
# scan_out, which only shifting uses.
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

# Test access port, 40% of the tck period
[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0, 40]

[[timing.port]]
name = ["tdo"]
output_pct = [0, 40]
