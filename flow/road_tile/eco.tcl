# Timing and slew ECO on the routed tile, written as 6_1_fill of its own flow variant
#
# The steps are those of flow/common/eco.tcl. The script stops with an
# error while any setup, hold, slew or capacitance miss remains in the
# tile's flow SDC (ECO_SDC).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco.tcl

eco::open_design

eco::start
eco::repair
eco::legalize
eco::reroute
# With no net to route again, the wires stand as the flow's route left
# them, clean. Read back from the routed database, the router recomputes
# the pins' access and can stop on a pin that the flow's route reached
# (DRT-1231).
if {$::eco::rerouted > 0} {
  eco::route tile
} else {
  eco::note "no net rerouted, so no detailed route: the flow's routing stands"
}
eco::finish
close $::eco::report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
  error "eco: the routed tile still has violations"
}
