# Hold endpoints of a level at one corner and one mode, as a table, for
# comparing two stages of one build (scripts/top/hold_drift.py)
#
# Run through ORFS with the level's configuration, CORNERS set to the one
# corner, and DUMP_ODB, DUMP_STAGE (grt or final), DUMP_SDC (a mode's SDC),
# DUMP_OUT and
# DUMP_SLACK_PS (endpoints with less hold slack are written). The final
# stage also needs DUMP_SPEF. Each line gives the endpoint, its slack, the
# data arrival, the capture clock's arrival at the endpoint's register and
# the launch clock's (all in ps), so that a change in slack between two
# stages splits into a change in the data path and one in the clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 130 "A hold table takes one corner, not $::env(CORNERS)."
}
set stage $::env(DUMP_STAGE)
read_db $::env(DUMP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_spef $::env(DUMP_SPEF)
} else {
  utl::error FLW 131 "Unknown stage $stage."
}
set ::clock_tree_built 1
read_sdc $::env(DUMP_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# -slack_max is in the SDC's unit (ps); the path ends' methods give seconds
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(DUMP_SLACK_PS)]
set out [open $::env(DUMP_OUT) w]
puts $out "endpoint,slack_ps,arrival_ps,required_ps,capture_clock_ps,launch_clock_ps,startpoint"
foreach end $ends {
  set path [$end path]
  set capture [$end target_clk_delay]
  # clk_skew is the launch clock's arrival less the capture clock's
  set launch [expr {$capture + [$end clk_skew]}]
  set start [get_full_name [[$path start_path] pin]]
  puts $out [join [list [get_full_name [$end pin]] [ps [$end slack]] [ps [$end data_arrival_time]] \
    [ps [$end data_required_time]] [ps $capture] [ps $launch] $start] ,]
}
close $out
puts "hold table: [llength $ends] endpoints under $::env(DUMP_SLACK_PS) ps in $::env(DUMP_OUT)"
