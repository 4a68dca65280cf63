// Broadcast of one stored event's hits to the tiles, two words a cycle.
// Banks 0 to 5 feed lanes 0 and 1, banks 6 to 11 lanes 2 and 3, and each half
// picks its lowest bank that has words left and was not read in the last cycle.
// The read that would finish an event waits until 20 cycles have passed since
// the previous event's last read, so rank lists of two events never overlap.

module reader
  import road_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start_allowed,
  input  logic [2:0] start_slot,
  input  logic [SECTORS-1:0] sector_enable,
  output logic start,
  output logic [2:0] slot,
  input  logic [SECTORS*6-1:0] slot_words,
  output logic done,
  output logic [SECTORS-1:0] read_enable,
  output logic [4:0] read_word_low,
  output logic [4:0] read_word_high,
  input  logic [SECTORS*64-1:0] bank_rd,
  output logic bc_valid,
  output logic bc_first,
  output logic bc_last,
  output logic [LANES-1:0] bc_lane_valid,
  output logic [LANES*BC_LANE_W-1:0] bc_hit,
  output logic [4:0] last_read_age
);

  localparam int HALF = SECTORS / 2;
  localparam int HALF_W = 29;
  localparam int PRESENT_BIT = 29;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    READ
  } state_t;

  state_t state;
  logic [SECTORS-1:0] active_enable;
  logic first_pending;
  logic [SECTORS-1:0] more;
  logic [SECTORS-1:0] single;
  logic [4:0] word [SECTORS];

  // Bank choice
  logic [SECTORS-1:0] eligible;
  logic [HALF-1:0] pick_low;
  logic [HALF-1:0] pick_high;
  logic [SECTORS-1:0] chosen;
  logic finish;
  logic gap_ok;
  logic issue;
  logic [SECTORS-1:0] issue_read;
  logic issue_beat;
  logic issue_last;

  assign eligible = more & ~read_enable;
  assign pick_low = eligible[HALF-1:0] & (~eligible[HALF-1:0] + 1'b1);
  assign pick_high = eligible[SECTORS-1:HALF] & (~eligible[SECTORS-1:HALF] + 1'b1);
  assign chosen = {pick_high, pick_low};
  assign finish = &(~more | (chosen & single));
  assign gap_ok = last_read_age >= 5'(MIN_LAST_READ_GAP - 1);
  assign issue = (state == READ) & (gap_ok | ~finish);
  assign issue_read = chosen & {SECTORS{issue}};
  assign issue_beat = issue & ((|chosen) | (more == '0));
  assign issue_last = issue & finish;

  assign start = (state == IDLE) & start_allowed;

  // Event sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      first_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_allowed) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= READ;
          first_pending <= 1'b1;
        end
        default: begin
          if (issue_beat) begin
            first_pending <= 1'b0;
          end
          if (issue_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Words left in each bank. The flags that the bank choice reads are registers,
  // so the slot's word counts stay out of its loop.
  for (genvar s = 0; s < SECTORS; s++) begin : g_bank
    logic [5:0] limit;
    logic [5:0] left;

    assign limit = slot_words[6*s +: 6];
    assign word[s] = 5'(limit - left);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        more[s] <= 1'b0;
        single[s] <= 1'b0;
      end else if (state == PREPARE) begin
        more[s] <= limit != '0;
        single[s] <= limit == 6'd1;
      end else if (issue_read[s]) begin
        more[s] <= ~single[s];
        single[s] <= left == 6'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (state == PREPARE) begin
        left <= limit;
      end else if (issue_read[s]) begin
        left <= left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      active_enable <= sector_enable;
    end
  end

  // Event spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_age <= '1;
    end else if (issue_last) begin
      last_read_age <= '0;
    end else if (last_read_age != '1) begin
      last_read_age <= last_read_age + 1'b1;
    end
  end

  // Read command
  logic [4:0] word_low;
  logic [4:0] word_high;
  logic [3:0] sector_low;
  logic [3:0] sector_high;

  always_comb begin
    word_low = '0;
    word_high = '0;
    sector_low = '0;
    sector_high = '0;
    for (int s = 0; s < HALF; s++) begin
      word_low = word_low | (word[s] & {5{pick_low[s]}});
      word_high = word_high | (word[s + HALF] & {5{pick_high[s]}});
      sector_low = sector_low | (4'(s) & {4{pick_low[s]}});
      sector_high = sector_high | (4'(s + HALF) & {4{pick_high[s]}});
    end
  end

  logic command_valid;
  logic command_first;
  logic command_last;
  logic [3:0] command_sector_low;
  logic [3:0] command_sector_high;
  logic command_enable_low;
  logic command_enable_high;

  // The slot is freed with the last read command, as the SRAM takes that read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      command_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      read_enable <= issue_read;
      command_valid <= issue_beat;
      done <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    read_word_low <= word_low;
    read_word_high <= word_high;
    command_first <= first_pending;
    command_last <= issue_last;
    command_sector_low <= sector_low;
    command_sector_high <= sector_high;
    command_enable_low <= |(pick_low & active_enable[HALF-1:0]);
    command_enable_high <= |(pick_high & active_enable[SECTORS-1:HALF]);
  end

  // SRAM access cycle
  logic [SECTORS-1:0] data_select;
  logic data_valid;
  logic data_first;
  logic data_last;
  logic [3:0] data_sector_low;
  logic [3:0] data_sector_high;
  logic data_enable_low;
  logic data_enable_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= '0;
      data_valid <= 1'b0;
    end else begin
      data_select <= read_enable;
      data_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= command_first;
    data_last <= command_last;
    data_sector_low <= command_sector_low;
    data_sector_high <= command_sector_high;
    data_enable_low <= command_enable_low;
    data_enable_high <= command_enable_high;
  end

  // An unread bank's output is unknown, so the selects gate every bank before
  // anything is registered.
  logic [63:0] rd_low;
  logic [63:0] rd_high;

  always_comb begin
    rd_low = '0;
    rd_high = '0;
    for (int s = 0; s < HALF; s++) begin
      rd_low = rd_low | (bank_rd[64*s +: 64] & {64{data_select[s]}});
      rd_high = rd_high | (bank_rd[64*(s + HALF) +: 64] & {64{data_select[s + HALF]}});
    end
  end

  // Broadcast register
  logic [LANES-1:0] lane_valid;
  logic [LANES*BC_LANE_W-1:0] lane_hit;

  assign lane_valid[0] = rd_low[PRESENT_BIT] & data_enable_low;
  assign lane_valid[1] = rd_low[32 + PRESENT_BIT] & data_enable_low;
  assign lane_valid[2] = rd_high[PRESENT_BIT] & data_enable_high;
  assign lane_valid[3] = rd_high[32 + PRESENT_BIT] & data_enable_high;
  assign lane_hit[0*BC_LANE_W +: BC_LANE_W] = {data_sector_low, rd_low[HALF_W-1:0]};
  assign lane_hit[1*BC_LANE_W +: BC_LANE_W] = {data_sector_low, rd_low[32 +: HALF_W]};
  assign lane_hit[2*BC_LANE_W +: BC_LANE_W] = {data_sector_high, rd_high[HALF_W-1:0]};
  assign lane_hit[3*BC_LANE_W +: BC_LANE_W] = {data_sector_high, rd_high[32 +: HALF_W]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_lane_valid <= '0;
    end else begin
      bc_valid <= data_valid;
      bc_first <= data_valid & data_first;
      bc_last <= data_valid & data_last;
      bc_lane_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_hit <= lane_hit;
  end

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

  event_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(issue_last && !gap_ok));
  one_read_a_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(issue_read & read_enable)));

endmodule
