# Tile scan ports, at the core ports' budgets against the core clock's mean arrival

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$tile_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
}
set_load 6 $scan_outputs
set scan_side [at_mean_arrival clk]

# scan_in comes from the top's lockup latch, which passes the last top flop's
# data half a shift cycle after the launching edge, so the core budget is
# pessimistic for setup and hold alike.
set_input_delay {*}$scan_side -max 600 $scan_inputs
set_input_delay {*}$scan_side -min 0 $scan_inputs

# The last flop of each chain drives scan_out through a port buffer.
set_output_delay {*}$scan_side -max 600 $scan_outputs
set_output_delay {*}$scan_side -min 0 $scan_outputs

# Outside shift, scan_en holds every scan flop on its functional input, so
# scan_in reaches nothing that a functional or capture cycle takes, and the
# top reads scan_out only while shifting. scripts/scan_in_loads.tcl shows on
# the final database that each scan_in port ends only on SI pins. Every
# path from scan_in gets the ring period as a bound, whichever clock its
# first flop runs on: the stitch orders each chain by placement, and a chain
# that starts on a ring_clk flop makes the path a crossing, which needs a
# bound. A bound only into ring_clk matched no path at all once every chain
# started on a clk flop.
if {$tile_mode in {func capture}} {
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
