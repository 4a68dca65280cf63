# Scan ports, 40% of the core period, against the core clock's mean arrival

set scan_side [at_mean_arrival clk]
set scan_budget [expr {0.4 * $core_period}]

set_input_delay {*}$scan_side -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*]}]

# scan_en has the scan inputs' budget, so shift, which leaves it free, times
# its tree to every scan flop and clock gate against the rest of the shift
# period. The flow gives the tree the whole period by a multicycle.
set enable_budget [expr {$top_mode eq "flow" ? 0.0 : $scan_budget}]
set_input_delay {*}$scan_side -max $enable_budget [get_ports scan_en]
set_input_delay {*}$scan_side -min 0 [get_ports scan_en]

set_output_delay {*}$scan_side -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]

# Outside shift, scan_en holds every scan flop on its functional input, so
# scan_in reaches nothing that a functional or capture cycle takes, and the
# tester reads scan_out only while shifting. Shift times both at its period.
# The same holds for each top segment's link into a tile, whose scan_in pins
# end only on SI pins inside (make scan-in-proof shows both on the final
# databases). Every path from scan_in and every link into a tile gets the
# ring period as a bound, whichever clock it ends on: the stitch orders the
# chains by placement, and a path that ends on a ring_clk flop is a
# crossing, which needs a bound. A bound only into ring_clk matched no path
# once no chain of the tiles' views started on a ring_clk flop.
if {$top_mode in {func capture bist}} {
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay $ring_period -ignore_clock_latency -to [get_pins {u_tile_*/scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
