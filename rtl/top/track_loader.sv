// Pairing of track events with stored hit events, and the track bus to the tiles.
// The head track beat is compared with the oldest unpaired hit event by number,
// and either the tracks are loaded, or the older of the two events is dropped.
// Loading opens every tile's pending set, sends track n to tile n mod 8, closes
// the set and waits for every set_ready. Tile status is used only once the spine
// round trip since the last command to the tiles has passed.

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

  // Event comparison, modulo 256
  logic [7:0] track_number;
  logic [7:0] distance;
  logic same_event;
  logic hits_behind;
  logic pending_free;
  logic decide;
  logic dropped;

  assign track_number = beat_data[TRK_EVENT_LSB +: 8];
  assign distance = track_number - oldest_number;
  assign same_event = distance == '0;
  assign hits_behind = ~same_event & ~distance[7];
  assign pending_free = ~pair_waiting & status_valid & (&free_q);
  assign decide = (state == IDLE) & enable & beat_valid & oldest_valid & pending_free & ~dropped;

  // The oldest event from the table is a cycle old, so after a drop one
  // cycle passes before the next decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= drop;
    end
  end

  assign pair = decide & same_event;
  assign drop = decide & hits_behind & oldest_stored;

  // Track beats
  logic taking;
  logic empty_beat;
  logic track_in;
  logic [2:0] tile;

  assign beat_ready = (state == LOAD) | (state == DISCARD) | (decide & ~same_event & ~hits_behind);
  assign taking = beat_valid & beat_ready;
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
          end else if (decide && !same_event && !hits_behind && !beat_last) begin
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
  assign track_events_dropped = decide & ~same_event & ~hits_behind;
  assign hit_events_dropped = drop;

endmodule
