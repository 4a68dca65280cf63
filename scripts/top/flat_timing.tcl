# Flat timing across the hierarchy: the top's final netlist with the tile's in every u_tile_*
#
# Run in sta with FLAT_CORNER (slow or fast), FLAT_MODE, FLAT_TOP_NETLIST,
# FLAT_TOP_SPEF, FLAT_TILE_NETLIST, FLAT_TILE_SPEF and FLAT_REPORT set, one
# corner and mode a session. Exits with 1 on a setup or hold miss, or when
# a tile copy or a driven net goes without parasitics. Outputs that drive
# no net (the tree builder's dummy loads) have no wire and are counted apart.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set process [dict get {slow SS fast FF typical TT} $corner]

# The kit's cells in every flavour, the bank, and no tile view
set libraries [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*]]
set libraries [lsearch -all -inline -regexp $libraries "_(R|L|SL)VT_${process}_nldm_"]
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design road_matcher

# Parasitics of the top, then of each tile copy under its own path
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == road_tile"]
if {[llength $tiles] != 8} {
  puts "flat_timing: FAIL [llength $tiles] tile copies, not 8"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Port budgets follow the mean arrival of every register, the tiles' too.
set ::clock_tree_built 1
read_sdc constraints/road_matcher/$mode.sdc
set_propagated_clock [all_clocks]

# Outside shift the SDC bounds each top segment's link into a tile by the
# ring period, to the tile's scan_in pins (scan.sdc). At sign-off those are
# leaf pins of the tile's view; here they are hierarchical and end no path,
# so the same bound is set through them.
if {$mode in {func capture bist}} {
  set tile_scan_in [get_pins {u_tile_*/scan_in[*]}]
  if {[llength $tile_scan_in] != 32} {
    puts "flat_timing: FAIL [llength $tile_scan_in] tile scan_in pins, not 32"
    exit 1
  }
  set_max_delay [get_property [get_clocks ring_clk] period] -ignore_clock_latency -through $tile_scan_in
}

# In shift every scan flop takes SI: scan_en is high at each shift edge,
# and the kit's SDFH next state, QN = (!D & !SE) | (!D & !SI) | (SE & !SI),
# is !SI with SE high. A D input is captured only in capture, so shift
# keeps the SI, SE and clock checks and drops the D checks. Those include
# the tiles' ring_clk to clk copies, which shift times as one clock over two
# of the top's trees.
if {$mode eq "shift"} {
  set scan_flops [get_lib_cells */SDFH*]
  if {[llength $scan_flops] == 0} {
    puts "flat_timing: FAIL no SDFH cells in the libraries"
    exit 1
  }
  set_disable_timing -from CLK -to D $scan_flops
}

set failures {}
source scripts/common/annotation.tcl
lassign [parasitic_misses] missing unconnected
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "flat mode %s corner %s" $mode $corner]
puts $report [format "setup_wns_ps %.1f" $setup_wns]
puts $report [format "setup_tns_ps %.1f" $setup_tns]
puts $report [format "hold_wns_ps %.1f" $hold_wns]
puts $report [format "hold_tns_ps %.1f" $hold_tns]
puts $report [format "drivers_without_parasitics %d" [llength $missing]]
puts $report [format "open_outputs %d (the tree's dummy loads and unread tile outputs, no wire)" [llength $unconnected]]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

# Worst paths, and those that enter or leave a tile
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set boundary [get_pins -of_objects $tiles]
report_checks -path_delay min -through $boundary -group_path_count 5 -format end
report_checks -path_delay max -through $boundary -group_path_count 5 -format end

foreach failure $failures {
  puts "flat_timing: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flat_timing: passed"
exit 0
