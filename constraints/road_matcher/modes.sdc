# Modes: test_mode and bist_mode from their registers, scan_en from its pin.
# The flow leaves bist_mode and scan_en free, so that repair sees the BIST
# paths and the shift paths' hold. Shift leaves scan_en free too.

# The TAP's test control bit 0 gives test_mode, ANDed with trst_n. The
# synchronized copy of bit 1 in test_control gives the core's bist_mode.
# Both registers drive QN, so a mode bit of 0 is a 1 on the pin. The
# wildcard ahead of the bracket takes the escape that a netlist may put there.
set test_mode_pin [get_pins {u_tap.test_control*[0]*/QN}]
set bist_mode_pin [get_pins {u_test_control.u_mode_sync.q$*/QN}]

if {$top_mode eq "func"} {
  # Functional operation: no scan, no BIST.
  set_case_analysis 1 $test_mode_pin
  # The banks stay with the binner and the reader.
  set_case_analysis 1 $bist_mode_pin
  # Scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Scan shift: the TAP holds test_mode while the chains load and unload.
  set_case_analysis 0 $test_mode_pin
  # test_mode is the register ANDed with trst_n, which the tester holds high.
  set_case_analysis 1 [get_ports trst_n]
  # No BIST during scan.
  set_case_analysis 1 $bist_mode_pin
  # scan_en stays free. It is high for the whole load and unload and changes
  # only between shift and capture, where it must settle within one shift
  # period, so its tree to every SE pin and clock gate is timed here at the
  # 10 ns period, with the functional paths that it also leaves open.
} elseif {$top_mode eq "capture"} {
  # Scan capture at the functional clock, with the reset bypass of test_mode.
  set_case_analysis 0 $test_mode_pin
  # The tester holds trst_n high, as in shift.
  set_case_analysis 1 [get_ports trst_n]
  # No BIST during scan.
  set_case_analysis 1 $bist_mode_pin
  # Capture cycles take functional data into the scan flops.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "bist"} {
  # Memory BIST: functional resets, no scan.
  set_case_analysis 1 $test_mode_pin
  # The banks take the BIST's command.
  set_case_analysis 0 $bist_mode_pin
  # Scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow holds test_mode high, as capture does, so that the reset
  # bypass times the core and ring reset trees from their pins. The TAP
  # register itself is static while the clocks run and is not timed
  # against them.
  set_case_analysis 0 $test_mode_pin
  # test_mode is the register ANDed with trst_n.
  set_case_analysis 1 [get_ports trst_n]
  # The scan ports change only in shift, which times them at the 10 ns
  # shift period, as the tile's flow does. Their setup gets that period here,
  # which the enable trees inside the tiles need, and their hold stays at
  # the launching edge, so shift paths still get hold repair. Into the ring
  # flops the crossing bound of clocks.sdc would win over a multicycle, so
  # those paths get the shift period as a bound of their own.
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set_multicycle_path 10 -setup -from $scan_inputs -to [get_clocks clk]
  set_multicycle_path 9 -hold -from $scan_inputs -to [get_clocks clk]
  set_max_delay $ring_period -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
  set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
  set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
  # Each top segment's link into a tile's scan_in is read only in shift
  # (scan-in-proof shows that a tile's scan_in ends only on SI pins), so its
  # setup is bounded by the shift period, as the other modes bound it, and
  # its hold stays at the launching edge. A multicycle there, with the
  # crossing bound between clk and ring_clk, read -80 ns of setup slack into
  # a ring_clk chain.
  set_max_delay $ring_period -ignore_clock_latency -to [get_pins {u_tile_*/scan_in[*]}]
}
