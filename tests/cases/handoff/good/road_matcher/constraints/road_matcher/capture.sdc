# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# capture mode
set top_mode capture
source constraints/road_matcher/top.sdc
