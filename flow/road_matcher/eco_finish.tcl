# Last session of the top's ECO: fill, 6_1_fill.odb, extraction and verdict
#
# Reads the route sessions' eco_routed.odb (eco_route.tcl) and the last
# session's verdict, runs the steps of eco::finish (flow/common/eco.tcl),
# and writes eco_status.txt, on whose FAIL lines make top-eco fails. The
# routed result is written either way, so that its report, GDS and sign-off
# run show what is left.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco.tcl
source flow/road_matcher/clock_slew.tcl

set route_status $::env(RESULTS_DIR)/eco_route.status
if {![file exists $::env(RESULTS_DIR)/eco_routed.odb] || ![file exists $route_status]} {
  error "eco: no routed database or verdict from the route sessions"
}
set file [open $route_status]
set route_verdict [string trim [read $file]]
close $file

read_db $::env(RESULTS_DIR)/eco_routed.odb
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::eco::report [open $::env(REPORTS_DIR)/eco_finish.txt w]
eco::note "route sessions' verdict: $route_verdict"

eco::finish

# The SDC's port budgets read the clocks' mean arrival when it is sourced
# (at_mean_arrival), so the reading above holds the budgets of the route
# sessions' unextracted wires: run 11's ECO read hold -34.20 ps at FF on the
# ring ports' registers, where a session that read the same database and
# SPEF before the SDC, as sign-off does, read -21.12 ps. The verdict takes
# the constraints read again on the extracted wires.
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco::note "constraints read again on the extracted wires"
eco::timing_summary routed
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 2
report_checks -path_delay min -group_path_count 5 -format end -digits 2
close $::eco::report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
# Sign-off's 60 ps at the typical corner, read here at the slower corners
# for the record; the verdict on it is eco_clock_slew.tcl's, at the
# typical corner
set clock_pins [dict size [clock_slew_nets 60.0]]

set route [expr {$route_verdict eq "done" ? "clean" : [list $route_verdict]}]
set status [open $::env(REPORTS_DIR)/eco_status.txt w]
foreach {name value bad} [list \
    setup_ps [format %.2f $setup] [expr {$setup < 0}] \
    hold_ps [format %.2f $hold] [expr {$hold < 0}] \
    slew_violations $slews [expr {$slews > 0}] \
    capacitance_violations $loads [expr {$loads > 0}] \
    clock_nets_over_slew_slow $clock_pins "" \
    route $route [expr {$route_verdict ne "done"}]] {
  puts $status "[expr {$bad eq "" ? "INFO" : $bad ? "FAIL" : "PASS"}] $name $value"
}
close $status
