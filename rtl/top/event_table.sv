// Bank slots of the stored hit events and their age order.
// A slot is held from its header until the reader's last read or a drop. Drops
// free the oldest unpaired slot while older, paired ones are still held, so the
// order of arrival is kept in an age matrix rather than by slot number. The
// oldest unpaired event is registered, so it lags the slot state by a cycle.

module event_table
  import road_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic slot_free,
  output logic [2:0] free_slot,
  input  logic event_open,
  input  logic [2:0] open_slot,
  input  logic [7:0] open_number,
  input  logic [11:0] open_bx,
  input  logic event_commit,
  input  logic [2:0] commit_slot,
  input  logic [SECTORS*6-1:0] commit_words,
  input  logic [EVENT_SLOTS-1:0] slot_pending,
  output logic oldest_valid,
  output logic oldest_new,
  output logic oldest_stored,
  output logic [7:0] oldest_number,
  output logic [11:0] oldest_bx,
  input  logic pair,
  input  logic drop,
  output logic pair_waiting,
  output logic pair_stored,
  output logic [2:0] pair_slot,
  input  logic read_start,
  input  logic read_done,
  input  logic [2:0] read_slot,
  output logic [SECTORS*6-1:0] read_words,
  output logic [1:0] released
);

  logic [EVENT_SLOTS-1:0] held;
  logic [EVENT_SLOTS-1:0] committed;
  logic [EVENT_SLOTS-1:0] stored;
  logic [EVENT_SLOTS-1:0] paired;
  logic [EVENT_SLOTS-1:0] older [EVENT_SLOTS];
  logic [7:0] number [EVENT_SLOTS];
  logic [11:0] bx [EVENT_SLOTS];
  logic [SECTORS*6-1:0] words [EVENT_SLOTS];

  // Oldest unpaired event
  logic [EVENT_SLOTS-1:0] candidate;
  logic [EVENT_SLOTS-1:0] first;
  logic [2:0] first_slot;
  logic [EVENT_SLOTS-1:0] oldest;
  logic [2:0] oldest_slot;

  assign candidate = held & ~paired;

  always_comb begin
    first = '0;
    for (int i = 0; i < EVENT_SLOTS; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < EVENT_SLOTS; j++) begin
        beaten = beaten | (candidate[j] & older[j][i]);
      end
      first[i] = candidate[i] & ~beaten;
    end
  end

  always_comb begin
    first_slot = '0;
    for (int i = 0; i < EVENT_SLOTS; i++) begin
      first_slot = first_slot | (3'(i) & {3{first[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      oldest_valid <= 1'b0;
      oldest_new <= 1'b0;
      oldest_stored <= 1'b0;
    end else begin
      oldest <= first;
      oldest_valid <= |candidate;
      oldest_new <= |(first & ~oldest);
      oldest_stored <= |(first & stored);
    end
  end

  always_ff @(posedge clk) begin
    oldest_slot <= first_slot;
    oldest_number <= number[first_slot];
    oldest_bx <= bx[first_slot];
  end

  // Lowest free slot
  always_comb begin
    free_slot = '0;
    for (int i = EVENT_SLOTS - 1; i >= 0; i--) begin
      if (!held[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  assign slot_free = ~&held;

  // Slot state
  logic [EVENT_SLOTS-1:0] release_slot;

  always_comb begin
    release_slot = '0;
    if (drop) begin
      release_slot = oldest;
    end
    if (read_done) begin
      release_slot[read_slot] = 1'b1;
    end
  end

  // Released slots reach the hit input a cycle late, which only delays its ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= 2'(drop) + 2'(read_done);
    end
  end

  for (genvar i = 0; i < EVENT_SLOTS; i++) begin : g_slot
    logic opened;
    logic closed;
    logic open_clk;
    logic commit_clk;

    assign opened = event_open & (open_slot == 3'(i));
    assign closed = event_commit & (commit_slot == 3'(i));

    always_ff @(posedge clk) begin
      if (!rst_n || release_slot[i]) begin
        held[i] <= 1'b0;
        committed[i] <= 1'b0;
        stored[i] <= 1'b0;
        paired[i] <= 1'b0;
      end else begin
        if (opened) begin
          held[i] <= 1'b1;
        end
        if (closed) begin
          committed[i] <= 1'b1;
        end
        if (pair && oldest[i]) begin
          paired[i] <= 1'b1;
        end
        stored[i] <= held[i] & committed[i] & ~slot_pending[i];
      end
    end

    // A new slot is younger than every slot held now.
    always_ff @(posedge clk) begin
      if (opened) begin
        older[i] <= '0;
      end
      for (int j = 0; j < EVENT_SLOTS; j++) begin
        if (event_open && open_slot == 3'(j) && j != i) begin
          older[i][j] <= held[i];
        end
      end
    end

    clock_gate u_open_gate (
      .clk(clk),
      .enable(opened),
      .test_enable(scan_en),
      .gclk(open_clk)
    );

    logic [7:0] number_q;
    logic [11:0] bx_q;
    logic [SECTORS*6-1:0] words_q;

    always_ff @(posedge open_clk) begin
      number_q <= open_number;
      bx_q <= open_bx;
    end

    assign number[i] = number_q;
    assign bx[i] = bx_q;

    clock_gate u_commit_gate (
      .clk(clk),
      .enable(closed),
      .test_enable(scan_en),
      .gclk(commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      words_q <= commit_words;
    end

    assign words[i] = words_q;
  end

  // Event paired with the pending track set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_waiting <= 1'b0;
    end else if (pair) begin
      pair_waiting <= 1'b1;
    end else if (read_start) begin
      pair_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      pair_slot <= oldest_slot;
    end
  end

  assign pair_stored = stored[pair_slot];
  assign read_words = words[read_slot];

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

  one_pending_pair: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pair && pair_waiting));
  no_open_on_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(event_open && held[open_slot]));
  drop_when_stored: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) drop |-> |(oldest & held & stored & ~paired));

endmodule
