// Scan shift bench on a stitched netlist: a flush and a random pattern through every chain
`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, LONGEST, and LENGTH and INVERT of each chain, which scan_sim.py
  // writes from the chain description
  `include "scan_expect.svh"

  localparam int FLUSH_CYCLES = LONGEST + 64;
  localparam int PATTERN_CYCLES = 2 * LONGEST + 64;
  localparam int CYCLES = FLUSH_CYCLES + PATTERN_CYCLES;

  logic clk = 1'b0;
  logic ring_clk;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The tester drives both clocks from one source in shift.
  assign ring_clk = clk;

  // The top enters scan mode through the TAP, the tile is driven directly.
`ifdef SCAN_TOP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b1;

  road_matcher dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .hit_valid    (1'b0),
    .hit_ready    (),
    .hit_data     ('0),
    .hit_keep     ('0),
    .hit_last     (1'b0),
    .track_valid  (1'b0),
    .track_ready  (),
    .track_data   ('0),
    .track_last   (1'b0),
    .cand_valid   (),
    .cand_data    (),
    .cand_last    (),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data ('0),
    .ring_out_valid(),
    .ring_out_data(),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // One TAP cycle: TMS and TDI change while tck is low, TDO is read at the
  // rising edge.
  task automatic tap_cycle(input logic mode_select, input logic data_in, output logic data_out);
    tms = mode_select;
    tdi = data_in;
    #20;
    data_out = tdo;
    tck = 1'b1;
    #20;
    tck = 1'b0;
  endtask

  task automatic tap_moves(input string moves);
    logic unused;
    foreach (moves[i]) begin
      tap_cycle(moves[i] == "1", 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle through Shift, shift WIDTH bits LSB first, back to Run-Test/Idle
  task automatic tap_shift(input logic instruction, input int width, input logic [31:0] value,
                           output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_moves(instruction ? "1100" : "100");
    for (int i = 0; i < width; i++) begin
      tap_cycle(i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_moves("10");
  endtask
`else
  road_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bc_valid     (1'b0),
    .bc_first     (1'b0),
    .bc_last      (1'b0),
    .bc_lane_valid('0),
    .bc_hit       ('0),
    .trk_open     (1'b0),
    .trk_switch   (1'b0),
    .trk_valid    (1'b0),
    .trk_close    (1'b0),
    .trk_event    ('0),
    .trk_id       ('0),
    .trk_phi      ('0),
    .trk_curv     ('0),
    .trk_bx       ('0),
    .ring_in_valid(1'b0),
    .ring_in_data ('0),
    .ring_out_valid(),
    .ring_out_data(),
    .rank_valid   (),
    .rank_last    (),
    .rank_empty   (),
    .rank_slot    (),
    .rank_id      (),
    .rank_event   (),
    .rank_mask    (),
    .rank_count   (),
    .set_free     (),
    .set_ready    (),
    .cfg_copied   ()
  );
`endif

  // Stimulus and samples, cycle by cycle. The sample of cycle n is taken
  // before the n-th rising edge, so out[n] = in[n - LENGTH] ^ INVERT.
  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] sampled [CYCLES];

  task automatic shift_cycle(input int cycle, input logic [CHAINS-1:0] data);
    scan_in = data;
    #3;
    applied[cycle] = data;
    sampled[cycle] = scan_out;
    #2;
    clk = 1'b1;
    #5;
    clk = 1'b0;
  endtask

  // Mismatches of chain c between cycles first and last, for a delay of
  // length cycles
  function automatic int mismatches(int chain, int first, int last, int length);
    int count = 0;
    for (int n = first; n < last; n++) begin
      if (n - length >= 0 && sampled[n][chain] !== (applied[n - length][chain] ^ INVERT[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  int failures = 0;

  // The flow's constraints give scan_en ten clk cycles of setup into the clk
  // flops, which holds only while no clk edge comes within one shift period
  // of a change of scan_en. +enable_lead=NS moves the first shift edge after
  // scan_en rises (15 ns by default, 5 ns at least).
  localparam realtime ENABLE_SETUP = 10.0;
  realtime enable_changed = 0.0;
  realtime enable_lead = 15.0;

  always @(scan_en) begin
    enable_changed = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - enable_changed < ENABLE_SETUP) begin
      $display("scan_tb: FAIL  clk rose %0.1f ns after scan_en changed, inside the %0.1f ns multicycle",
               $realtime - enable_changed, ENABLE_SETUP);
      failures++;
    end
  end

  initial begin
    logic [31:0] captured;
    logic [CHAINS-1:0] data;

    if ($value$plusargs("enable_lead=%f", enable_lead) && enable_lead < 5.0) begin
      enable_lead = 5.0;
    end

`ifdef SCAN_TOP
    // TAP reset with tck stopped, then IDCODE (the reset instruction) and
    // TEST_CTRL with test_mode set
    #20;
    trst_n = 1'b0;
    #80;
    trst_n = 1'b1;
    #40;
    tap_moves("0");
    tap_shift(1'b0, 32, 32'h0, captured);
    if (captured !== 32'h17D01001) begin
      $display("scan_tb: FAIL  IDCODE read %h", captured);
      failures++;
    end else begin
      $display("scan_tb: pass  IDCODE %h", captured);
    end
    tap_shift(1'b1, 4, 32'b1000, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("scan_tb: FAIL  instruction register captured %b", captured[3:0]);
      failures++;
    end
    tap_shift(1'b0, 3, 32'b001, captured);

    // The register captures its own value, so a second scan reads it back.
    tap_shift(1'b0, 3, 32'b001, captured);
    if (captured[2:0] !== 3'b001) begin
      $display("scan_tb: FAIL  TEST_CTRL reads %b after the write", captured[2:0]);
      failures++;
    end else begin
      $display("scan_tb: pass  TEST_CTRL %b, test_mode set", captured[2:0]);
    end
`endif

    // Each shift cycle raises clk 5 ns after it starts.
    scan_en = 1'b1;
    #(enable_lead - 5.0);

    // Flush: 0011 repeated, offset by one bit on odd chains
    for (int n = 0; n < FLUSH_CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        data[c] = ((n + c) >> 1) & 1;
      end
      shift_cycle(n, data);
    end

    // Random pattern, loaded and shifted out
    for (int n = FLUSH_CYCLES; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        data[c] = $urandom_range(1);
      end
      shift_cycle(n, data);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int flush_errors;
      int pattern_errors;
      int measured;
      flush_errors = mismatches(c, LENGTH[c], FLUSH_CYCLES, LENGTH[c]);
      pattern_errors = mismatches(c, FLUSH_CYCLES + LENGTH[c], CYCLES, LENGTH[c]);

      // The shortest delay that reproduces the random pattern
      measured = -1;
      for (int delay = 0; delay <= LONGEST + 32 && measured < 0; delay++) begin
        if (mismatches(c, FLUSH_CYCLES + delay, CYCLES, delay) == 0) begin
          measured = delay;
        end
      end

      if (flush_errors == 0 && pattern_errors == 0 && measured == LENGTH[c]) begin
        $display("scan_tb: pass  chain %0d length %0d", c, measured);
      end else begin
        $display("scan_tb: FAIL  chain %0d length %0d described, %0d measured, %0d flush and %0d pattern bits wrong",
                 c, LENGTH[c], measured, flush_errors, pattern_errors);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan_tb: PASS  %0d chains", CHAINS);
    end else begin
      $display("scan_tb: FAIL  %0d failures", failures);
    end
    $finish;
  end

endmodule
