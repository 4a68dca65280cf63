// Merge of the eight tiles' ranked lists into the event's 16 candidates.
// Every tile sends entry i of its list in the same cycle. The entries land in
// registers addressed by list position as they come off the spine, one or two
// cycles before the list's control arrives here, and each tile's head is the
// entry at its read position. Each cycle the best head (layer count, then lower
// tile) is popped, and a tile whose head is empty has no entries left. After 16
// beats the rest is discarded.

module rank_merge
  import road_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TILES-1:0] rank_valid,
  input  logic [TILES-1:0] rank_empty,
  input  logic [7:0] rank_event,
  input  logic [TILES-1:0] entry_valid,
  input  logic [TILES*3-1:0] entry_slot,
  input  logic [TILES*8-1:0] entry_id,
  input  logic [TILES*32-1:0] entry_mask,
  input  logic [TILES*6-1:0] entry_count,
  output logic sel_valid,
  output logic sel_last,
  output logic [3:0] sel_rank,
  output logic [7:0] sel_event,
  output logic [2:0] sel_tile,
  output logic [2:0] sel_slot,
  output logic [7:0] sel_id,
  output logic [31:0] sel_mask,
  output logic [5:0] sel_count
);

  typedef struct packed {
    logic [5:0] count;
    logic [31:0] mask;
    logic [7:0] id;
    logic [2:0] slot;
  } entry_t;

  localparam int DEPTH = TRACK_SLOTS;
  localparam int INDEX_W = $clog2(DEPTH) + 1;

  // Beat sequencing
  logic busy;
  logic [3:0] beat;
  logic [7:0] event_number;
  logic start;
  logic flush;
  logic [INDEX_W-1:0] arrival;

  assign start = ~busy & (|rank_valid);
  assign flush = busy & (beat == 4'(CANDIDATES - 1));
  assign arrival = busy ? INDEX_W'(beat) + 1'b1 : '0;

  logic [DEPTH-1:0] arrival_position;

  always_comb begin
    arrival_position = '0;
    for (int k = 0; k < DEPTH; k++) begin
      arrival_position[k] = arrival == INDEX_W'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= '0;
    end else if (start) begin
      busy <= 1'b1;
      beat <= '0;
    end else if (busy) begin
      busy <= ~flush;
      beat <= beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      event_number <= rank_event;
    end
  end

  // Landing registers, a whole list a tile. A list cannot be cut short, since
  // one tile may supply beats 7 to 13 after seven tiles with one strong entry
  // each have supplied beats 0 to 6. The storage is last read on beat 15, 16
  // cycles after the list's control arrives. The next list's control comes at
  // least 20 cycles after this one's and its entries land at most two cycles
  // ahead of it, so they land two cycles after that last read at the soonest.
  entry_t incoming [TILES];
  entry_t storage [TILES][DEPTH];

  for (genvar t = 0; t < TILES; t++) begin : g_land
    logic [INDEX_W-1:0] landed;

    assign incoming[t] = {entry_count[6*t +: 6], entry_mask[32*t +: 32], entry_id[8*t +: 8], entry_slot[3*t +: 3]};

    always_ff @(posedge clk) begin
      if (!rst_n || !entry_valid[t]) begin
        landed <= '0;
      end else begin
        landed <= landed + 1'b1;
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic store;
      logic store_clk;
      entry_t stored_entry;

      assign store = entry_valid[t] & (landed == INDEX_W'(k));

      clock_gate u_gate (
        .clk(clk),
        .enable(store),
        .test_enable(scan_en),
        .gclk(store_clk)
      );

      always_ff @(posedge store_clk) begin
        stored_entry <= incoming[t];
      end

      assign storage[t][k] = stored_entry;
    end
  end

  // Heads, as the lists' control arrives. Each head's layer count is kept in
  // a register of its own, so that the comparison starts from flops.
  logic [TILES-1:0] push;
  logic [TILES-1:0] head_valid;
  logic [5:0] head_count [TILES];
  entry_t head [TILES];
  logic [DEPTH-1:0] position [TILES];
  logic [TILES-1:0] pop;

  for (genvar t = 0; t < TILES; t++) begin : g_head
    logic [DEPTH-1:1] arrived;
    logic [DEPTH-1:0] behind;
    logic next_valid;
    logic idle_valid;
    logic [5:0] behind_count;

    assign push[t] = rank_valid[t] & ~rank_empty[t];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        arrived <= '0;
      end else if (push[t]) begin
        arrived <= arrived | arrival_position[DEPTH-1:1];
      end
    end

    assign behind = {position[t][DEPTH-2:0], 1'b0};
    assign next_valid = (|(behind[DEPTH-1:1] & arrived)) | (push[t] & (|(behind & arrival_position)));
    assign idle_valid = push[t] & (|(position[t] & arrival_position));

    // A tile with an empty head takes only the entry at its own position, which
    // can only be arriving now, because every earlier entry has passed the head.
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        head_valid[t] <= 1'b0;
        position[t] <= DEPTH'(1);
      end else if (pop[t]) begin
        head_valid[t] <= next_valid;
        position[t] <= behind;
      end else if (!head_valid[t]) begin
        head_valid[t] <= idle_valid;
      end
    end

    always_comb begin
      head[t] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        head[t] = head[t] | (storage[t][k] & {$bits(entry_t){position[t][k]}});
      end
    end

    always_comb begin
      behind_count = '0;
      for (int k = 1; k < DEPTH; k++) begin
        behind_count = behind_count | (storage[t][k].count & {6{behind[k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (pop[t]) begin
        head_count[t] <= behind_count;
      end else if (!head_valid[t]) begin
        head_count[t] <= head[t].count;
      end
    end
  end

  // Best head, ties to the lower tile
  logic [6:0] key [TILES];
  logic [TILES-1:0] win;

  for (genvar t = 0; t < TILES; t++) begin : g_key
    assign key[t] = {head_valid[t], head_count[t] & {6{head_valid[t]}}};
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      win[t] = 1'b1;
      for (int u = 0; u < TILES; u++) begin
        if (u < t) begin
          win[t] = win[t] & (key[t] > key[u]);
        end else if (u > t) begin
          win[t] = win[t] & (key[t] >= key[u]);
        end
      end
    end
  end

  assign pop = win & head_valid & {TILES{busy}};

  // Selected candidate
  entry_t winner;
  logic [5:0] winner_count;
  logic [2:0] winner_tile;

  always_comb begin
    winner = '0;
    winner_count = '0;
    winner_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      winner = winner | (head[t] & {$bits(entry_t){pop[t]}});
      winner_count = winner_count | (head_count[t] & {6{pop[t]}});
      winner_tile = winner_tile | (3'(t) & {3{pop[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    sel_last <= flush;
    sel_rank <= beat;
    sel_event <= event_number;
    sel_tile <= winner_tile;
    sel_slot <= winner.slot;
    sel_id <= winner.id;
    sel_mask <= winner.mask;
    sel_count <= (|pop) ? winner_count : EMPTY_COUNT;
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

  // Every tile sends its first entry in the same cycle, and no list is longer
  // than the slots.
  lists_aligned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && !(&rank_valid)));
  lists_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(busy && (|rank_valid) && arrival >= INDEX_W'(DEPTH)));

endmodule
