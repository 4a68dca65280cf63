# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before timing repair.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
