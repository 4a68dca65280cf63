# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
create_clock -name clk -period 1000.0 [get_ports clk]
set_input_delay -clock clk 400 [get_ports d]
set_output_delay -clock clk 400 [get_ports q]
