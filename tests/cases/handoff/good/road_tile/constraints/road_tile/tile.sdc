# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
set core_period [expr {$tile_mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_input_delay -clock clk 400 [get_ports d]
set_output_delay -clock clk 400 [get_ports q]
