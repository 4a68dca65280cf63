// Turns a track's phi and curvature into its phi window in each station.
// One 17 x 17 multiplier is shared by the eight products of a track (bend then width for each station), one a cycle,
// which keeps up with a track every eight cycles. The bend product carries phi and the width product WIDTH0 as an
// extra partial-product row, so the multiplier output is already the bent phi or the unclamped half width. After
// operand select, partial products, carry-propagate add and scaling, the window bounds are registered and written
// into the pending set.
module window_calc
  import road_pkg::*;
#(
  parameter int SLOTS = TRACK_SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         track_load,
  input  logic [SLOT_BITS-1:0]         track_slot,
  input  logic [15:0]                  track_phi,
  input  logic [15:0]                  track_curv,
  input  logic [STATIONS-1:0][15:0]    bend,
  input  logic [STATIONS-1:0][9:0]     width0,
  input  logic [STATIONS-1:0][15:0]    width1,
  output logic                         busy,
  output logic                         write_valid,
  output logic [SLOT_BITS-1:0]         write_slot,
  output logic [1:0]                   write_station,
  output logic [10:0]                  write_phi_low,
  output logic [10:0]                  write_phi_high,
  output logic                         write_phi_wrap
);

  // Track register
  logic                 issue_active;
  logic [2:0]           step;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [15:0]          issue_phi;
  logic [15:0]          issue_curv;
  logic [15:0]          issue_magnitude;
  logic                 track_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      step <= 3'd0;
    end else if (track_load) begin
      issue_active <= 1'b1;
      step <= 3'd0;
    end else if (issue_active) begin
      issue_active <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  clock_gate u_track_gate (
    .clk        (clk),
    .enable     (track_load),
    .test_enable(scan_en),
    .gclk       (track_clk)
  );

  // The magnitude of -32768 is 32768, which still fits the 16-bit unsigned operand.
  always_ff @(posedge track_clk) begin
    issue_slot <= track_slot;
    issue_phi <= track_phi;
    issue_curv <= track_curv;
    issue_magnitude <= track_curv[15] ? 16'(-track_curv) : track_curv;
  end

  // Operand select
  logic [1:0]  issue_station;
  logic        issue_bend;
  logic [16:0] select_a;
  logic [16:0] select_b;
  logic [15:0] select_offset;
  logic [15:0] station_bend;

  assign issue_station = step[2:1];
  assign issue_bend = ~step[0];
  assign station_bend = bend[issue_station];
  assign select_a = issue_bend ? {station_bend[15], station_bend} : {1'b0, width1[issue_station]};
  assign select_b = issue_bend ? {issue_curv[15], issue_curv} : {1'b0, issue_magnitude};
  assign select_offset = issue_bend ? issue_phi : {2'b00, width0[issue_station], 4'h0};

  logic                 operand_valid;
  logic [SLOT_BITS-1:0] operand_slot;
  logic [1:0]           operand_station;
  logic                 operand_bend;
  logic [16:0]          operand_a;
  logic [16:0]          operand_b;
  logic [15:0]          operand_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_active;
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= issue_slot;
    operand_station <= issue_station;
    operand_bend <= issue_bend;
    operand_a <= select_a;
    operand_b <= select_b;
    operand_offset <= select_offset;
  end

  // Partial products
  // Baugh-Wooley rows for a signed 17 x 17 product modulo 2^32: the sign row and column are inverted and 2^17 is
  // added in row 0, whose bit 17 is otherwise empty. Row 17 is the offset, phi x 2^8 or WIDTH0 x 2^12.
  logic [17:0][31:0] rows;

  for (genvar i = 0; i < 16; i++) begin : g_row
    localparam logic [31:0] CORRECTION = (i == 0) ? 32'h0002_0000 : 32'h0000_0000;
    logic [16:0] row_bits;

    assign row_bits = {~(operand_a[16] & operand_b[i]), operand_a[15:0] & {16{operand_b[i]}}};
    assign rows[i] = (32'(row_bits) << i) | CORRECTION;
  end

  assign rows[16] = {~(operand_a[15:0] & {16{operand_b[16]}}), 16'h0000};
  assign rows[17] = {8'h00, operand_offset, 8'h00};

  // Carry-save tree, 18 rows to 2 in six levels
  function automatic logic [31:0] carry_save_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [11:0][31:0] level1;
  logic [7:0][31:0]  level2;
  logic [5:0][31:0]  level3;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;
  logic [1:0][31:0]  level6;

  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign level1[2*g] = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g] = carry_save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = carry_save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = carry_save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = carry_save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = carry_save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = carry_save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];
  assign level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);

  logic                 partial_valid;
  logic [SLOT_BITS-1:0] partial_slot;
  logic [1:0]           partial_station;
  logic                 partial_bend;
  logic [31:0]          partial_sum;
  logic [31:0]          partial_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_slot <= operand_slot;
    partial_station <= operand_station;
    partial_bend <= operand_bend;
    partial_sum <= level6[0];
    partial_carry <= level6[1];
  end

  // Final add
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] sum;
  // verilator lint_on UNUSEDSIGNAL

  assign sum = partial_sum + partial_carry;

  logic                 product_valid;
  logic [SLOT_BITS-1:0] product_slot;
  logic [1:0]           product_station;
  logic                 product_bend;
  logic [31:8]          product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= partial_slot;
    product_station <= partial_station;
    product_bend <= partial_bend;
    product <= sum[31:8];
  end

  // Scaling
  // The bend product gives the centre cell (phi_s x 1152) >> 16, which is (phi_s x 9) >> 9, and the width product
  // the half width clamped to 575 cells.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] centre_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] bent_phi;
  logic [19:0] half_raw;

  assign bent_phi = product[23:8];
  assign centre_product = {1'b0, bent_phi, 3'b000} + 20'(bent_phi);
  assign half_raw = product[31:12];

  logic                 scaled_valid;
  logic [SLOT_BITS-1:0] scaled_slot;
  logic [1:0]           scaled_station;
  logic                 scaled_bend;
  logic [10:0]          centre;
  logic [9:0]           half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_slot <= product_slot;
    scaled_station <= product_station;
    scaled_bend <= product_bend;
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_bend) begin
      centre <= centre_product[19:9];
    end
    if (product_valid && !product_bend) begin
      half <= (half_raw > 20'(MAX_HALF_WIDTH)) ? 10'(MAX_HALF_WIDTH) : half_raw[9:0];
    end
  end

  // Window bounds
  // The window spans at most 1151 cells, so at most one of its ends wraps. The bounds are registered before they
  // fan out to the 32 window registers of the pending set.
  logic [11:0] low_direct;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] low_wrapped;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] high_direct;
  logic [11:0] high_wrapped;

  assign low_direct = {1'b0, centre} - {2'b00, half};
  assign low_wrapped = low_direct + 12'(WHEEL_CELLS);
  assign high_direct = {1'b0, centre} + {2'b00, half};
  assign high_wrapped = high_direct - 12'(WHEEL_CELLS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= scaled_valid & ~scaled_bend;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= scaled_slot;
    write_station <= scaled_station;
    write_phi_low <= low_direct[11] ? low_wrapped[10:0] : low_direct[10:0];
    write_phi_high <= high_wrapped[11] ? high_direct[10:0] : high_wrapped[10:0];
    write_phi_wrap <= low_direct[11] | ~high_wrapped[11];
  end

  assign busy = issue_active | operand_valid | partial_valid | product_valid | scaled_valid | write_valid;

  // Checks start once the reset has been seen, because every register
  // starts at random. Only the checks read this flag, so synthesis drops it.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  logic [3:0] reset_seen_cycles = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    // A reset counts once it has held for eight cycles: a synchronizer that
    // starts at random can pull it low for a cycle or two before the first one.
    if (rst_n) begin
      reset_seen_cycles <= '0;
    end else if (!reset_seen_cycles[3]) begin
      reset_seen_cycles <= reset_seen_cycles + 4'd1;
    end
    if (!rst_n && reset_seen_cycles[3]) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(track_load && issue_active && step != 3'd7));

endmodule
