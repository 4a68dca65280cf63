# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# shift mode
set top_mode shift
source constraints/road_matcher/top.sdc
