# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# capture mode
set tile_mode capture
source constraints/road_tile/tile.sdc
