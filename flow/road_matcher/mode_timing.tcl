# Timing of one mode at one corner, at any stage of the top's layout
#
# Run through ORFS with the top's configuration, CORNERS set to the one
# corner, and TIMING_ODB, TIMING_STAGE (place, cts, grt or final),
# TIMING_MODE and TIMING_REPORT. The final stage also needs TIMING_SPEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(TIMING_STAGE)
read_db $::env(TIMING_ODB)

# Parasitics of the stage, ahead of the SDC, whose port budgets measure the
# clock's mean arrival once the tree is built
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_spef $::env(TIMING_SPEF)
} else {
  utl::error FLW 70 "Unknown stage $stage."
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/road_matcher/$::env(TIMING_MODE).sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(TIMING_REPORT) w]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $report [format "stage %s mode %s corner %s" $stage $::env(TIMING_MODE) [lindex $::env(CORNERS) 0]]
puts $report [format "setup_wns_ps %.1f" $setup_wns]
puts $report [format "setup_tns_ps %.1f" $setup_tns]
puts $report [format "hold_wns_ps %.1f" $hold_wns]
puts $report [format "hold_tns_ps %.1f" $hold_tns]
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
