# Clocks and the crossings between them

set core_period 1000.0
if {$top_mode eq "shift"} {
  set core_period 10000.0
}
set ring_period 10000.0
set tck_period 40000.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk tck}]

# Core and ring. In shift both come from one 100 MHz source, in phase, and
# are timed together.
if {$top_mode ne "shift"} {
  # Ring to core crossings pass through synchronizers or hold their data
  # behind a synchronized handshake, so they are bounded to a core period.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core to ring crossings (acknowledges, counter snapshots) are bounded alike.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # A hold check between asynchronous clocks means nothing. The flow keeps
  # it, because in shift the two clocks are in phase and their crossings
  # need hold repair.
  if {$top_mode ne "flow"} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  }
}

# TAP and core, asynchronous in every mode
# bist_mode and bist_start reach clk through synchronizers in test_control.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check from tck into clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST status is loaded into tck once a synchronized done rises, and
# march_bist holds it stable until the next run.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold check from clk into tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
