// Binning of hit beats into the twelve sector banks, two hits a word.
// Lane k carries sectors k, k+4 and k+8, so each beat brings at most one hit to
// each bank. Each bank has a two-entry word buffer that is filled in place: a
// sector's even hit goes into the low half of the entry being filled, its odd
// hit into the high half, and an odd last hit completes its word alone when the
// event ends. Complete words drain whenever the reader leaves the bank idle.

module binner
  import road_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [LANES*32-1:0] beat_data,
  input  logic [LANES-1:0] beat_keep,
  input  logic beat_last,
  input  logic slot_free,
  input  logic [2:0] free_slot,
  output logic event_open,
  output logic [2:0] open_slot,
  output logic [7:0] open_number,
  output logic [11:0] open_bx,
  output logic event_commit,
  output logic [2:0] commit_slot,
  output logic [SECTORS*6-1:0] commit_words,
  output logic [EVENT_SLOTS-1:0] slot_pending,
  input  logic [SECTORS-1:0] read_enable,
  input  logic [2:0] read_slot,
  input  logic [4:0] read_word_low,
  input  logic [4:0] read_word_high,
  output logic [SECTORS-1:0] bank_ce,
  output logic [SECTORS-1:0] bank_we,
  output logic [SECTORS*8-1:0] bank_addr,
  output logic [SECTORS*64-1:0] bank_wd,
  output logic [2:0] hits_dropped
);

  localparam int HALF_W = 29;

  // Beat decode
  logic accept;
  logic header;
  logic in_event;
  logic [2:0] slot;
  logic opening;
  logic ending;
  logic any_full;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_orphan;
  logic [1:0] lane_group [LANES];
  logic [HALF_W-1:0] lane_fields [LANES];

  assign header = beat_keep == '0;
  assign beat_ready = enable & ~any_full & ~(~in_event & header & ~slot_free);
  assign accept = beat_valid & beat_ready;
  assign opening = accept & ~in_event & header;
  assign ending = accept & in_event & beat_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] word;
    // verilator lint_on UNUSEDSIGNAL

    assign word = beat_data[32*k +: 32];
    assign lane_group[k] = word[HIT_GROUP_LSB +: HIT_GROUP_W];
    assign lane_fields[k] = {
      word[HIT_STATION_LSB +: HIT_STATION_W],
      word[HIT_LAYER_LSB +: HIT_LAYER_W],
      word[HIT_CELL_LSB +: HIT_CELL_W],
      word[HIT_TIME_LSB +: HIT_TIME_W]
    };
    assign lane_hit[k] = accept & in_event & beat_keep[k];
    assign lane_orphan[k] = lane_hit[k] & (lane_group[k] == 2'd3);
  end

  // Event state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event <= 1'b0;
    end else if (opening) begin
      in_event <= ~beat_last;
    end else if (ending) begin
      in_event <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      slot <= free_slot;
    end
  end

  assign event_open = opening;
  assign open_slot = free_slot;
  assign open_number = beat_data[HDR_EVENT_LSB +: 8];
  assign open_bx = beat_data[HDR_BX_LSB +: 12];

  // The slot's word counts are committed a cycle after the last beat, from the
  // sector counters, which hold the event's totals until the next header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_commit <= 1'b0;
    end else begin
      event_commit <= ending | (opening & beat_last);
    end
  end

  assign commit_slot = slot;

  // Sectors
  logic [SECTORS-1:0] sector_drop;
  logic [SECTORS-1:0] low_load;
  logic [SECTORS-1:0] high_load;
  logic [SECTORS-1:0] write;
  logic [4:0] sector_word [SECTORS];
  logic [HALF_W-1:0] sector_half [SECTORS];

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    localparam int K = s % LANES;
    localparam int G = s / LANES;

    logic [6:0] count;
    logic [6:0] after;
    logic arrive;
    logic take;

    assign arrive = lane_hit[K] & (lane_group[K] == 2'(G));
    assign take = arrive & ~count[6];
    assign sector_drop[s] = arrive & count[6];
    assign after = count + 7'(take);
    assign low_load[s] = take & ~count[0];
    assign high_load[s] = take & count[0];
    assign write[s] = high_load[s] | (ending & after[0]);
    assign sector_word[s] = count[5:1];
    assign sector_half[s] = lane_fields[K];
    assign commit_words[6*s +: 6] = 6'((count + 1'b1) >> 1);

    always_ff @(posedge clk) begin
      if (!rst_n || opening) begin
        count <= '0;
      end else begin
        count <= after;
      end
    end
  end

  // Dropped hits, at most one a lane
  logic [LANES-1:0] lane_drop;

  for (genvar k = 0; k < LANES; k++) begin : g_drop
    assign lane_drop[k] = lane_orphan[k] | sector_drop[k] | sector_drop[k + LANES] | sector_drop[k + 2 * LANES];
  end

  assign hits_dropped = 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);

  // Word buffers and bank ports. The entry being filled never holds a word that
  // waits to drain, because no beat is taken while a bank's buffer is full.
  logic [SECTORS-1:0] full;
  logic [SECTORS-1:0] overwrite;
  logic [SECTORS*2-1:0] entry_valid;
  logic [2:0] entry_slot [SECTORS*2];

  for (genvar s = 0; s < SECTORS; s++) begin : g_buffer
    logic [1:0] valid;
    logic write_pointer;
    logic read_pointer;
    logic drain;
    logic [2:0] word_slot [2];
    logic [4:0] word_index [2];
    logic [HALF_W-1:0] low [2];
    logic [HALF_W-1:0] high [2];
    logic [1:0] upper;
    logic [4:0] read_word;

    assign drain = valid[read_pointer] & ~read_enable[s];
    assign full[s] = &valid;
    assign overwrite[s] = (low_load[s] | write[s]) & valid[write_pointer];
    assign entry_valid[2*s +: 2] = valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (write[s] && write_pointer == 1'(e)) begin
            valid[e] <= 1'b1;
          end else if (drain && read_pointer == 1'(e)) begin
            valid[e] <= 1'b0;
          end
        end
        if (write[s]) begin
          write_pointer <= ~write_pointer;
        end
        if (drain) begin
          read_pointer <= ~read_pointer;
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic filling;
      logic low_clk;
      logic high_clk;
      logic [2:0] slot_q;
      logic [4:0] index_q;
      logic [HALF_W-1:0] low_q;
      logic [HALF_W-1:0] high_q;
      logic upper_q;

      assign filling = write_pointer == 1'(e);

      // The even hit brings the word's address with it.
      clock_gate u_low_gate (
        .clk(clk),
        .enable(low_load[s] & filling),
        .test_enable(scan_en),
        .gclk(low_clk)
      );

      always_ff @(posedge low_clk) begin
        slot_q <= slot;
        index_q <= sector_word[s];
        low_q <= sector_half[s];
      end

      clock_gate u_high_gate (
        .clk(clk),
        .enable(high_load[s] & filling),
        .test_enable(scan_en),
        .gclk(high_clk)
      );

      always_ff @(posedge high_clk) begin
        high_q <= sector_half[s];
      end

      always_ff @(posedge clk) begin
        if (write[s] && filling) begin
          upper_q <= high_load[s];
        end
      end

      assign word_slot[e] = slot_q;
      assign word_index[e] = index_q;
      assign low[e] = low_q;
      assign high[e] = high_q;
      assign upper[e] = upper_q;
      assign entry_slot[2*s + e] = slot_q;
    end

    // Reads first, buffered writes in idle cycles
    assign read_word = (s < SECTORS / 2) ? read_word_low : read_word_high;
    assign bank_ce[s] = read_enable[s] | valid[read_pointer];
    assign bank_we[s] = drain;
    assign bank_addr[8*s +: 8] = read_enable[s] ? {read_slot, read_word} : {word_slot[read_pointer], word_index[read_pointer]};
    assign bank_wd[64*s +: 64] = {2'b00, upper[read_pointer], high[read_pointer], 2'b00, 1'b1, low[read_pointer]};
  end

  assign any_full = |full;

  // Slots with buffered writes
  always_comb begin
    slot_pending = '0;
    for (int e = 0; e < SECTORS * 2; e++) begin
      if (entry_valid[e]) begin
        slot_pending[entry_slot[e]] = 1'b1;
      end
    end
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

  // No hit lands in a word that waits to drain.
  no_lost_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|overwrite));

endmodule
