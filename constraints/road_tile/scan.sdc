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
