# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# shift mode
set tile_mode shift
source constraints/road_tile/tile.sdc
