# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# func mode
set tile_mode func
source constraints/road_tile/tile.sdc
