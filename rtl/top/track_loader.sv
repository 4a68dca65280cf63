// Pairing of track events with stored hit events, and the track bus to the tiles.
// Equal event numbers pair. Otherwise, when only one head carries the number
// expected on its stream (one past that stream's last event paired or dropped),
// the other stream has lost events and that head is dropped, and in any other
// case the head behind by 1 to 127 is dropped. Loading opens every tile's
// pending set, sends track n to tile n mod 8, closes the set and waits for every
// set_ready, reading tile status only a spine round trip after the last command
// to the tiles.

module track_loader
  import road_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [95:0] beat_data,
  input  logic beat_last,
  input  logic oldest_valid,
  input  logic oldest_new,
  input  logic oldest_stored,
  input  logic [7:0] oldest_number,
  input  logic [11:0] oldest_bx,
  output logic pair,
  output logic drop,
  input  logic pair_waiting,
  input  logic read_start,
  output logic loaded,
  input  logic bc_first_sent,
  input  logic [TILES-1:0] set_free,
  input  logic [TILES-1:0] set_ready,
  input  logic [TILES-1:0] tile_copied,
  input  logic top_copied,
  output logic apply_waiting,
  output logic configured,
  output logic cfg_bind,
  output logic trk_open,
  output logic trk_switch,
  output logic [TILES-1:0] trk_valid,
  output logic trk_close,
  output logic [7:0] trk_event,
  output logic [7:0] trk_id,
  output logic [15:0] trk_phi,
  output logic [15:0] trk_curv,
  output logic [11:0] trk_bx,
  output logic tracks_dropped,
  output logic track_events_dropped,
  output logic hit_events_dropped,
  output logic bx_mismatch
);

  // A command reaches the tile's input register three cycles after it leaves,
  // the tile's status changes one cycle later, and the change returns through
  // two spine stages and the status register here, so status is seven cycles
  // old. One more cycle is kept as margin.
  localparam int ROUND_TRIP = 8;
  localparam int COUNT_W = $clog2(MAX_TRACKS + 1);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    LOAD,
    CLOSE,
    SETTLE,
    DISCARD
  } state_t;

  state_t state;
  logic [3:0] holdoff;
  logic [TILES-1:0] free_q;
  logic [TILES-1:0] ready_q;
  logic [TILES-1:0] copied_q;
  logic status_valid;
  logic [COUNT_W-1:0] track_count;
  logic track_full;
  logic [11:0] event_bx;

  // Tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      ready_q <= '0;
      copied_q <= '0;
    end else begin
      free_q <= set_free;
      ready_q <= set_ready;
      copied_q <= tile_copied;
    end
  end

  assign status_valid = holdoff == '0;

  // A tile's copy flag stays set for a round trip after the bind, but the top's
  // own flag clears at once, and a new apply needs many ring cycles.
  assign apply_waiting = top_copied & (&copied_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (apply_waiting) begin
      configured <= 1'b1;
    end
  end

  // Number comparison, modulo 256
  logic taking;
  logic [7:0] track_number;
  logic [7:0] distance;
  logic hit_expected_valid;
  logic track_expected_valid;
  logic [7:0] hit_expected;
  logic [7:0] track_expected;

  assign taking = beat_valid & beat_ready;
  assign track_number = beat_data[TRK_EVENT_LSB +: 8];
  assign distance = track_number - oldest_number;

  // We register the comparison and decide a cycle later, to keep the
  // subtractors off the track ready path. It stays true while the track beat
  // waits and neither the hit head nor an expected number changes, which
  // oldest_new, compared and the gap after a drop cover.
  logic compared;
  logic same_event;
  logic tracks_ahead;
  logic hit_in_order;
  logic track_in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= beat_valid & ~taking;
    end
  end

  always_ff @(posedge clk) begin
    same_event <= distance == '0;
    tracks_ahead <= ~distance[7];
    hit_in_order <= hit_expected_valid & (oldest_number == hit_expected);
    track_in_order <= track_expected_valid & (track_number == track_expected);
  end

  // Outcome
  logic pending_free;
  logic decide;
  logic dropped;
  logic pair_rule;
  logic hit_rule;
  logic track_rule;

  assign pending_free = ~pair_waiting & status_valid & (&free_q);
  assign decide = (state == IDLE) & enable & beat_valid & compared & oldest_valid & ~oldest_new & pending_free & ~dropped;

  always_comb begin
    pair_rule = 1'b0;
    hit_rule = 1'b0;
    track_rule = 1'b0;
    if (same_event) begin
      pair_rule = 1'b1;
    end else if (hit_in_order != track_in_order) begin
      hit_rule = hit_in_order;
      track_rule = track_in_order;
    end else if (tracks_ahead) begin
      hit_rule = 1'b1;
    end else begin
      track_rule = 1'b1;
    end
  end

  // The oldest event from the table is a cycle old, so after a drop one
  // cycle passes before the next decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= drop;
    end
  end

  logic track_drop;

  assign pair = decide & pair_rule;
  assign drop = decide & hit_rule & oldest_stored;
  assign track_drop = decide & track_rule;

  // Numbers expected next, one past the last event of each stream that was
  // paired or dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_expected_valid <= 1'b0;
      track_expected_valid <= 1'b0;
    end else begin
      if (pair || drop) begin
        hit_expected_valid <= 1'b1;
      end
      if (pair || track_drop) begin
        track_expected_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair || drop) begin
      hit_expected <= oldest_number + 8'd1;
    end
    if (pair || track_drop) begin
      track_expected <= track_number + 8'd1;
    end
  end

  // Track beats
  logic empty_beat;
  logic track_in;
  logic [2:0] tile;

  assign beat_ready = (state == LOAD) | (state == DISCARD) | track_drop;
  assign empty_beat = beat_data[TRK_EMPTY_BIT];
  assign track_in = (state == LOAD) & taking & ~empty_beat;
  assign tile = track_count[2:0];
  assign track_full = track_count == COUNT_W'(MAX_TRACKS);

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      loaded <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pair) begin
            state <= OPEN;
          end else if (track_drop && !beat_last) begin
            state <= DISCARD;
          end
        end
        OPEN: begin
          state <= LOAD;
        end
        LOAD: begin
          if (taking && beat_last) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (status_valid && (&ready_q)) begin
            state <= IDLE;
            loaded <= 1'b1;
          end
        end
        default: begin
          if (taking && beat_last) begin
            state <= IDLE;
          end
        end
      endcase
      if (read_start) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (state == OPEN || state == CLOSE || bc_first_sent) begin
      holdoff <= 4'(ROUND_TRIP);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      track_count <= '0;
      event_bx <= oldest_bx;
      trk_event <= track_number;
    end else if (track_in && !track_full) begin
      track_count <= track_count + 1'b1;
    end
  end

  // Track bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_open <= 1'b0;
      trk_switch <= 1'b0;
      trk_valid <= '0;
      trk_close <= 1'b0;
    end else begin
      trk_open <= state == OPEN;
      trk_switch <= (state == OPEN) & apply_waiting;
      trk_valid <= (track_in & ~track_full) ? TILES'(1) << tile : '0;
      trk_close <= state == CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (track_in) begin
      trk_id <= beat_data[TRK_ID_LSB +: 8];
      trk_phi <= beat_data[TRK_PHI_LSB +: 16];
      trk_curv <= beat_data[TRK_CURV_LSB +: 16];
      trk_bx <= beat_data[TRK_BX_LSB +: 12];
    end
  end

  assign cfg_bind = (state == OPEN) & apply_waiting;

  // Counter events
  assign tracks_dropped = track_in & track_full;
  assign bx_mismatch = track_in & ~track_full & (beat_data[TRK_BX_LSB +: 12] != event_bx);
  assign track_events_dropped = track_drop;
  assign hit_events_dropped = drop;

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

  one_outcome: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({pair, drop, track_drop}));
  compare_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decide |-> same_event == (distance == '0) && tracks_ahead == !distance[7]
      && hit_in_order == (hit_expected_valid && oldest_number == hit_expected)
      && track_in_order == (track_expected_valid && track_number == track_expected));
  pair_equal: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pair |-> track_number == oldest_number);

  // Drops as the table gives them, from the numbers as they stand
  hit_drop_by_table: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    drop |-> track_number != oldest_number
      && ((hit_expected_valid && oldest_number == hit_expected) != (track_expected_valid && track_number == track_expected)
        ? hit_expected_valid && oldest_number == hit_expected
        : !distance[7]));
  track_drop_by_table: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    track_drop |-> track_number != oldest_number
      && ((hit_expected_valid && oldest_number == hit_expected) != (track_expected_valid && track_number == track_expected)
        ? track_expected_valid && track_number == track_expected
        : distance[7]));

endmodule
