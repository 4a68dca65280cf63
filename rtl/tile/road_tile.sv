// Road matcher tile: holds TRACK_SLOTS tracks, matches the broadcast hits against their windows and ranks them.
// Every core input is registered at the spine edge and every output leaves from a register. A beat passes the input
// register, two decode stages, the compare stage and the accumulator, so an event's layer masks are complete four
// cycles after the input register takes its last beat. Two count stages, the rank stage and the output register
// follow, and entry 0 of the list leaves eight cycles after the input register takes bc_last.
module road_tile
  import road_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                 scan_out,
  input  logic                       bc_valid,
  input  logic                       bc_first,
  input  logic                       bc_last,
  input  logic [LANES-1:0]           bc_lane_valid,
  input  logic [LANES*BC_LANE_W-1:0] bc_hit,
  input  logic                       trk_open,
  input  logic                       trk_switch,
  input  logic                       trk_valid,
  input  logic                       trk_close,
  input  logic [7:0]                 trk_event,
  input  logic [7:0]                 trk_id,
  input  logic [15:0]                trk_phi,
  input  logic [15:0]                trk_curv,
  input  logic [11:0]                trk_bx,
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       rank_valid,
  output logic                       rank_last,
  output logic                       rank_empty,
  output logic [SLOT_W-1:0]          rank_slot,
  output logic [7:0]                 rank_id,
  output logic [7:0]                 rank_event,
  output logic [31:0]                rank_mask,
  output logic [5:0]                 rank_count,
  output logic                       set_free,
  output logic                       set_ready,
  output logic                       cfg_copied
);

  localparam int SLOTS = TRACK_SLOTS;
  localparam int MASK_W = STATIONS * LAYERS;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // Input registers
  logic                       core_rst_n;
  logic                       ring_core_rst_n;
  logic                       bc_valid_q;
  logic                       bc_first_q;
  logic                       bc_last_q;
  logic [LANES-1:0]           bc_lane_valid_q;
  logic [LANES*BC_LANE_W-1:0] bc_hit_q;
  logic                       trk_open_q;
  logic                       trk_switch_q;
  logic                       trk_valid_q;
  logic                       trk_close_q;
  logic [7:0]                 trk_event_q;
  logic [7:0]                 trk_id_q;
  logic [15:0]                trk_phi_q;
  logic [15:0]                trk_curv_q;
  logic [11:0]                trk_bx_q;

  tile_input u_input (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_lane_valid  (bc_lane_valid),
    .bc_hit         (bc_hit),
    .trk_open       (trk_open),
    .trk_switch     (trk_switch),
    .trk_valid      (trk_valid),
    .trk_close      (trk_close),
    .trk_event      (trk_event),
    .trk_id         (trk_id),
    .trk_phi        (trk_phi),
    .trk_curv       (trk_curv),
    .trk_bx         (trk_bx),
    .rst_n_q        (core_rst_n),
    .ring_rst_n_q   (ring_core_rst_n),
    .bc_valid_q     (bc_valid_q),
    .bc_first_q     (bc_first_q),
    .bc_last_q      (bc_last_q),
    .bc_lane_valid_q(bc_lane_valid_q),
    .bc_hit_q       (bc_hit_q),
    .trk_open_q     (trk_open_q),
    .trk_switch_q   (trk_switch_q),
    .trk_valid_q    (trk_valid_q),
    .trk_close_q    (trk_close_q),
    .trk_event_q    (trk_event_q),
    .trk_id_q       (trk_id_q),
    .trk_phi_q      (trk_phi_q),
    .trk_curv_q     (trk_curv_q),
    .trk_bx_q       (trk_bx_q)
  );

  // Ring node
  logic [STATIONS*16-1:0]      cfg_bend;
  logic [STATIONS*10-1:0]      cfg_width0;
  logic [STATIONS*16-1:0]      cfg_width1;
  logic [STATIONS*16-1:0]      cfg_toff;
  logic [STATIONS*10-1:0]      cfg_twidth;
  logic [STATIONS*SECTORS-1:0] cfg_smask;
  logic                        cfg_bind;

  tile_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cfg_bend      (cfg_bend),
    .cfg_width0    (cfg_width0),
    .cfg_width1    (cfg_width1),
    .cfg_toff      (cfg_toff),
    .cfg_twidth    (cfg_twidth),
    .cfg_smask     (cfg_smask),
    .cfg_copied    (cfg_copied),
    .cfg_bind      (cfg_bind)
  );

  // Track sets
  logic [STATIONS-1:0][15:0]            bend;
  logic [STATIONS-1:0][9:0]             width0;
  logic [STATIONS-1:0][15:0]            width1;
  logic                                 track_load;
  logic [SLOT_W-1:0]                    track_slot;
  logic                                 calc_busy;
  logic                                 write_valid;
  logic [SLOT_W-1:0]                    write_slot;
  logic [1:0]                           write_station;
  logic [10:0]                          write_phi_low;
  logic [10:0]                          write_phi_high;
  logic                                 write_phi_wrap;
  logic [SLOTS-1:0]                     active_filled;
  logic [SLOTS-1:0][7:0]                active_id;
  logic [7:0]                           active_event;
  logic [SLOTS-1:0]                     select_filled;
  logic [STATIONS-1:0][SECTORS-1:0]     select_smask;
  logic [SLOTS-1:0][STATIONS-1:0][10:0] active_phi_low;
  logic [SLOTS-1:0][STATIONS-1:0][10:0] active_phi_high;
  logic [SLOTS-1:0][STATIONS-1:0]       active_phi_wrap;
  logic [SLOTS-1:0][11:0]               active_crossing;
  logic [STATIONS-1:0][15:0]            active_time_start;
  logic [STATIONS-1:0][16:0]            active_time_end;
  logic [STATIONS-1:0]                  active_time_empty;
  logic                                 lane_last;

  track_store #(
    .SLOTS(SLOTS)
  ) u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .trk_open        (trk_open_q),
    .trk_switch      (trk_switch_q),
    .trk_valid       (trk_valid_q),
    .trk_close       (trk_close_q),
    .trk_event       (trk_event_q),
    .trk_id          (trk_id_q),
    .trk_bx          (trk_bx_q),
    .cfg_bend        (cfg_bend),
    .cfg_width0      (cfg_width0),
    .cfg_width1      (cfg_width1),
    .cfg_toff        (cfg_toff),
    .cfg_twidth      (cfg_twidth),
    .cfg_smask       (cfg_smask),
    .cfg_bind        (cfg_bind),
    .bend            (bend),
    .width0          (width0),
    .width1          (width1),
    .track_load      (track_load),
    .track_slot      (track_slot),
    .calc_busy       (calc_busy),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_station   (write_station),
    .write_phi_low   (write_phi_low),
    .write_phi_high  (write_phi_high),
    .write_phi_wrap  (write_phi_wrap),
    .beat_valid      (bc_valid_q),
    .beat_first      (bc_first_q),
    .beat_last       (bc_last_q),
    .lane_last       (lane_last),
    .active_filled   (active_filled),
    .active_id       (active_id),
    .active_event    (active_event),
    .select_filled   (select_filled),
    .select_smask    (select_smask),
    .active_phi_low  (active_phi_low),
    .active_phi_high (active_phi_high),
    .active_phi_wrap (active_phi_wrap),
    .active_crossing (active_crossing),
    .active_time_start(active_time_start),
    .active_time_end (active_time_end),
    .active_time_empty(active_time_empty),
    .set_free        (set_free),
    .set_ready       (set_ready)
  );

  // Windows
  window_calc #(
    .SLOTS(SLOTS)
  ) u_calc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .track_load     (track_load),
    .track_slot     (track_slot),
    .track_phi      (trk_phi_q),
    .track_curv     (trk_curv_q),
    .bend           (bend),
    .width0         (width0),
    .width1         (width1),
    .busy           (calc_busy),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_station  (write_station),
    .write_phi_low  (write_phi_low),
    .write_phi_high (write_phi_high),
    .write_phi_wrap (write_phi_wrap)
  );

  // Hit decode
  logic                   beat_valid;
  logic                   beat_first;
  logic                   beat_last;
  logic [LANES-1:0][SLOTS-1:0][STATIONS-1:0] lane_select;
  logic [LANES-1:0][10:0] lane_cell;
  logic [LANES-1:0][16:0] lane_time_low;
  logic [LANES-1:0][16:0] lane_time_high;
  logic [LANES-1:0]       lane_time_wrap;
  logic [LANES-1:0][1:0]  lane_station;
  logic [LANES-1:0][2:0]  lane_layer;

  hit_decode #(
    .SLOTS(SLOTS)
  ) u_decode (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid_q),
    .bc_first     (bc_first_q),
    .bc_last      (bc_last_q),
    .bc_lane_valid(bc_lane_valid_q),
    .bc_hit       (bc_hit_q),
    .time_start   (active_time_start),
    .time_end     (active_time_end),
    .time_empty   (active_time_empty),
    .slot_filled  (select_filled),
    .sector_mask  (select_smask),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .lane_select   (lane_select),
    .lane_cell     (lane_cell),
    .lane_time_low (lane_time_low),
    .lane_time_high(lane_time_high),
    .lane_time_wrap(lane_time_wrap),
    .lane_station  (lane_station),
    .lane_layer    (lane_layer)
  );

  assign lane_last = beat_valid & beat_last;

  // Compare
  logic                        probe_valid;
  logic                        probe_first;
  logic                        probe_last;
  logic [LANES-1:0][SLOTS-1:0] probe_enable;
  logic [LANES-1:0][SLOTS-1:0] probe_phi;
  logic [LANES-1:0][SLOTS-1:0] probe_time;
  logic [LANES-1:0][1:0]       probe_station;
  logic [LANES-1:0][2:0]       probe_layer;

  compare_array #(
    .SLOTS(SLOTS)
  ) u_compare (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .lane_select   (lane_select),
    .lane_cell     (lane_cell),
    .lane_time_low (lane_time_low),
    .lane_time_high(lane_time_high),
    .lane_time_wrap(lane_time_wrap),
    .lane_station  (lane_station),
    .lane_layer    (lane_layer),
    .phi_low       (active_phi_low),
    .phi_high      (active_phi_high),
    .phi_wrap      (active_phi_wrap),
    .slot_crossing (active_crossing),
    .probe_valid   (probe_valid),
    .probe_first   (probe_first),
    .probe_last    (probe_last),
    .probe_enable  (probe_enable),
    .probe_phi     (probe_phi),
    .probe_time    (probe_time),
    .probe_station (probe_station),
    .probe_layer   (probe_layer)
  );

  // Layer masks
  logic                         mask_ready;
  logic [SLOTS-1:0][MASK_W-1:0] layer_mask;

  layer_accum #(
    .SLOTS(SLOTS)
  ) u_accum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .probe_valid  (probe_valid),
    .probe_first  (probe_first),
    .probe_last   (probe_last),
    .probe_enable (probe_enable),
    .probe_phi    (probe_phi),
    .probe_time   (probe_time),
    .probe_station(probe_station),
    .probe_layer  (probe_layer),
    .mask_ready   (mask_ready),
    .layer_mask   (layer_mask)
  );

  // Ranking
  logic                     list_ready;
  logic [SLOTS-1:0][7:0]    track_id;
  logic [SLOTS-1:0]         filled;
  logic [7:0]               event_number;
  logic [SLOTS-1:0][5:0]    layer_count;
  logic [SLOTS-1:0][SLOT_W-1:0] rank;
  logic [SLOT_W:0]          list_length;

  track_ranker #(
    .SLOTS(SLOTS)
  ) u_ranker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .info_load    (lane_last),
    .active_id    (active_id),
    .active_filled(active_filled),
    .active_event (active_event),
    .mask_ready   (mask_ready),
    .layer_mask   (layer_mask),
    .list_ready   (list_ready),
    .track_id     (track_id),
    .filled       (filled),
    .event_number (event_number),
    .layer_count  (layer_count),
    .rank         (rank),
    .list_length  (list_length)
  );

  logic sending;

  rank_output #(
    .SLOTS(SLOTS)
  ) u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .list_ready  (list_ready),
    .track_id    (track_id),
    .filled      (filled),
    .event_number(event_number),
    .layer_count (layer_count),
    .rank        (rank),
    .list_length (list_length),
    .layer_mask  (layer_mask),
    .sending     (sending),
    .rank_valid  (rank_valid),
    .rank_last   (rank_last),
    .rank_empty  (rank_empty),
    .rank_slot   (rank_slot),
    .rank_id     (rank_id),
    .rank_event  (rank_event),
    .rank_mask   (rank_mask),
    .rank_count  (rank_count)
  );

  // Checks start once the reset has been seen, because every register
  // starts at random. Only the checks read this flag, so synthesis drops it.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  logic [3:0] reset_seen_cycles = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    // A reset counts once it has held for eight cycles: a synchronizer that
    // starts at random can pull it low for a cycle or two before the first one.
    if (core_rst_n) begin
      reset_seen_cycles <= '0;
    end else if (!reset_seen_cycles[3]) begin
      reset_seen_cycles <= reset_seen_cycles + 4'd1;
    end
    if (!core_rst_n && reset_seen_cycles[3]) begin
      reset_seen <= 1'b1;
    end
  end

  // The event spacing keeps a list from being replaced while it is sent.
  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) !(lane_last && (sending || list_ready)));

endmodule
