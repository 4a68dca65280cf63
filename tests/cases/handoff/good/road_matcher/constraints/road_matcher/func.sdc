# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# func mode
set top_mode func
source constraints/road_matcher/top.sdc
