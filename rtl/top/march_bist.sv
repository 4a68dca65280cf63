// March C- memory BIST, run on all twelve banks in parallel, once on a solid and once on a checkerboard background.
// A sequencer steps through the six march elements one operation a cycle, and every command to the banks leaves from
// a register. Read data is compared in the cycle after the read, and the first failing bank is picked in the next
// cycle, so neither the 768-bit compare nor the pick shares a cycle with the SRAM access.
module march_bist
  import road_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_mode,
  input  logic                    start,
  output logic                    b_ce,
  output logic                    b_we,
  output logic [7:0]              b_addr,
  output logic [1:0]              b_pattern,
  input  logic [SECTORS*64-1:0]   b_rd,
  output logic                    done,
  output logic                    fail,
  output logic [3:0]              fail_bank,
  output logic [7:0]              fail_addr
);

  logic begin_run;
  logic flush;

  assign begin_run = start & bist_mode;
  assign flush = ~rst_n | ~bist_mode | begin_run;

  // Sequencer
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  logic single_op;
  logic descending;
  logic last_op;
  logic last_address;
  logic last_element;
  logic write_op;
  logic inverse;
  logic final_op;

  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_op = single_op | second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == 3'd5;
  assign write_op = (element == 3'd0) | second_op;
  assign inverse = write_op ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign final_op = checkerboard & last_element & last_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (begin_run) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (!checkerboard) begin
          checkerboard <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Command register
  // A word is two alternating bits: solid is all v, checkerboard has 0x5555... on even addresses, and the inverse
  // flips both.
  logic command_read;
  logic command_last;
  logic command_even;
  logic command_odd;

  always_ff @(posedge clk) begin
    if (flush) begin
      b_ce <= 1'b0;
      b_we <= 1'b0;
      command_read <= 1'b0;
      command_last <= 1'b0;
    end else begin
      b_ce <= running;
      b_we <= running & write_op;
      command_read <= running & ~write_op;
      command_last <= running & final_op;
    end
  end

  always_ff @(posedge clk) begin
    b_addr <= address;
    command_even <= (checkerboard & ~address[0]) ^ inverse;
    command_odd <= (checkerboard & address[0]) ^ inverse;
  end

  assign b_pattern = {command_odd, command_even};

  // Read data stage, aligned with the banks' read data
  logic       data_read;
  logic       data_last;
  logic       data_even;
  logic       data_odd;
  logic [7:0] data_address;

  always_ff @(posedge clk) begin
    if (flush) begin
      data_read <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_read <= command_read;
      data_last <= command_last;
    end
  end

  always_ff @(posedge clk) begin
    data_even <= command_even;
    data_odd <= command_odd;
    data_address <= b_addr;
  end

  // Compare stage
  logic               compare_valid;
  logic               compare_last;
  logic [SECTORS-1:0] mismatch;
  logic [7:0]         compare_address;

  always_ff @(posedge clk) begin
    if (flush) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_valid <= data_read;
      compare_last <= data_last;
    end
  end

  // A word matches when all its even bits equal the even pattern bit and all
  // its odd bits the odd one, so each half reduces to one AND and one OR tree.
  logic [SECTORS-1:0] differs;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      logic [31:0] even_bits;
      logic [31:0] odd_bits;
      for (int i = 0; i < 32; i++) begin
        even_bits[i] = b_rd[64*s + 2*i];
        odd_bits[i] = b_rd[64*s + 2*i + 1];
      end
      differs[s] = (data_even ? ~&even_bits : |even_bits) | (data_odd ? ~&odd_bits : |odd_bits);
    end
  end

  always_ff @(posedge clk) begin
    mismatch <= differs;
    compare_address <= data_address;
  end

  // First failing bank
  logic       any_mismatch;
  logic [3:0] first_bank;

  always_comb begin
    any_mismatch = |mismatch;
    first_bank = 4'd0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (mismatch[s]) first_bank = 4'(s);
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_bank <= 4'd0;
      fail_addr <= 8'd0;
    end else begin
      if (compare_valid && any_mismatch && !fail) begin
        fail <= 1'b1;
        fail_bank <= first_bank;
        fail_addr <= compare_address;
      end
      if (compare_last) done <= 1'b1;
    end
  end

endmodule
