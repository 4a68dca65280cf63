# road_matcher timing shared by all modes, in ps and fF

source /opt/signoff/sdc.tcl

# The mode files set top_mode. Without one, the flow gets the functional
# clocks with test_mode, bist_mode and scan_en left free, so that repair also
# sees the scan, reset bypass and BIST paths.
if {![info exists top_mode]} {
  set top_mode flow
}

source constraints/road_matcher/clocks.sdc
source constraints/road_matcher/modes.sdc

# Derates. The bank's Liberty is a single typical view, so its instances
# get twice the margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Fanout bound for the flow's repair only. Without one the ECO's repair
# of run 5 put one BUFx16f before 98 loads, over the slew limit.
if {$top_mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# Port drivers and loads, all set before any port budget reads the tree
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/road_matcher/streams.sdc
source constraints/road_matcher/ring.sdc
source constraints/road_matcher/tap.sdc
source constraints/road_matcher/resets.sdc
source constraints/road_matcher/scan.sdc
