# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
# bist mode
set top_mode bist
source constraints/road_matcher/top.sdc
