// Pending and active track sets of the tile, with the configuration bound to each.
// The pending set is opened by trk_open, filled slot by slot while the window calculation writes each slot's phi
// windows, and closed by trk_close, which binds the current sector masks and time windows to it. The time windows,
// which only the hit decode reads, are copied into the active set once the set is closed and the previous event's
// last beat has been decoded. The rest is copied as the next event's first beat enters the compare array, so two
// events in the pipeline never share a set, and set_free waits until the previous event has left the array.
module track_store
  import road_pkg::*;
#(
  parameter int SLOTS = TRACK_SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 trk_open,
  input  logic                                 trk_switch,
  input  logic                                 trk_valid,
  input  logic                                 trk_close,
  input  logic [7:0]                           trk_event,
  input  logic [7:0]                           trk_id,
  input  logic [11:0]                          trk_bx,
  input  logic [STATIONS*16-1:0]               cfg_bend,
  input  logic [STATIONS*10-1:0]               cfg_width0,
  input  logic [STATIONS*16-1:0]               cfg_width1,
  input  logic [STATIONS*16-1:0]               cfg_toff,
  input  logic [STATIONS*10-1:0]               cfg_twidth,
  input  logic [STATIONS*SECTORS-1:0]          cfg_smask,
  output logic                                 cfg_bind,
  output logic [STATIONS-1:0][15:0]            bend,
  output logic [STATIONS-1:0][9:0]             width0,
  output logic [STATIONS-1:0][15:0]            width1,
  output logic                                 track_load,
  output logic [SLOT_BITS-1:0]                 track_slot,
  input  logic                                 calc_busy,
  input  logic                                 write_valid,
  input  logic [SLOT_BITS-1:0]                 write_slot,
  input  logic [1:0]                           write_station,
  input  logic [10:0]                          write_phi_low,
  input  logic [10:0]                          write_phi_high,
  input  logic                                 write_phi_wrap,
  input  logic                                 beat_valid,
  input  logic                                 beat_first,
  input  logic                                 beat_last,
  input  logic                                 lane_last,
  output logic [SLOTS-1:0]                     active_filled,
  output logic [SLOTS-1:0][7:0]                active_id,
  output logic [7:0]                           active_event,
  output logic [SLOTS-1:0]                     select_filled,
  output logic [STATIONS-1:0][SECTORS-1:0]     select_smask,
  output logic [SLOTS-1:0][STATIONS-1:0][10:0] active_phi_low,
  output logic [SLOTS-1:0][STATIONS-1:0][10:0] active_phi_high,
  output logic [SLOTS-1:0][STATIONS-1:0]       active_phi_wrap,
  output logic [SLOTS-1:0][11:0]               active_crossing,
  output logic [STATIONS-1:0][15:0]            active_time_start,
  output logic [STATIONS-1:0][16:0]            active_time_end,
  output logic [STATIONS-1:0]                  active_time_empty,
  output logic                                 set_free,
  output logic                                 set_ready
);

  typedef enum logic [1:0] {
    SET_FREE,
    SET_LOADING,
    SET_CLOSED,
    SET_READY
  } set_state_t;

  set_state_t             state;
  set_state_t             state_next;
  logic [SLOT_BITS:0]     slot_count;
  logic                   configured;
  logic                   event_start;
  logic                   copy;
  logic                   copy_windows;
  logic                   in_event;
  logic                   in_event_next;
  logic                   time_copied;
  logic                   copy_time;
  logic [1:0]             retire_hold;
  logic [1:0]             retire_hold_next;

  assign cfg_bind = trk_open & trk_switch & (state == SET_FREE);
  assign track_load = trk_valid & (state == SET_LOADING) & (slot_count < (SLOT_BITS + 1)'(SLOTS));
  assign track_slot = slot_count[SLOT_BITS-1:0];
  assign event_start = beat_valid & beat_first;
  assign copy = event_start & (state == SET_READY);

  // An event is in the decode stage from its first beat to its last.
  assign in_event_next = (in_event | event_start) & ~(beat_valid & beat_last);
  assign copy_time = ~time_copied & ~in_event_next & ((state == SET_CLOSED) | (state == SET_READY));

  // Pending set state
  always_comb begin
    state_next = state;
    case (state)
      SET_FREE: if (trk_open) state_next = SET_LOADING;
      SET_LOADING: if (trk_close) state_next = SET_CLOSED;
      SET_CLOSED: if (!calc_busy) state_next = SET_READY;
      SET_READY: if (event_start) state_next = SET_FREE;
      default: state_next = SET_FREE;
    endcase
  end

  // The previous event's last beat can still be in the second decode stage when the active set is replaced, and it
  // leaves the compare array two cycles later.
  always_comb begin
    if (copy_windows) retire_hold_next = lane_last ? 2'd1 : 2'd0;
    else if (retire_hold != 2'd0) retire_hold_next = retire_hold - 2'd1;
    else retire_hold_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SET_FREE;
      slot_count <= '0;
      configured <= 1'b0;
      in_event <= 1'b0;
      time_copied <= 1'b0;
      copy_windows <= 1'b0;
      retire_hold <= 2'd0;
      set_free <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (trk_open && state == SET_FREE) slot_count <= '0;
      else if (track_load) slot_count <= slot_count + 1'b1;
      if (cfg_bind) configured <= 1'b1;
      in_event <= in_event_next;
      if (trk_open && state == SET_FREE) time_copied <= 1'b0;
      else if (copy_time) time_copied <= 1'b1;
      copy_windows <= copy;
      retire_hold <= retire_hold_next;
      set_free <= (state_next == SET_FREE) & ~copy & (retire_hold_next == 2'd0);
      set_ready <= state_next == SET_READY;
    end
  end

  // Current configuration
  // The time window of station s is held as its first bin TOFF and its last bin TOFF + min(TWIDTH, 512) - 1,
  // which never pass the end of the orbit.
  logic                             config_clk;
  logic [STATIONS-1:0][SECTORS-1:0] smask;
  logic [STATIONS-1:0][15:0]        time_start;
  logic [STATIONS-1:0][16:0]        time_end;
  logic [STATIONS-1:0]              time_empty;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (cfg_bind),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  for (genvar s = 0; s < STATIONS; s++) begin : g_config
    logic [15:0] offset;
    logic [9:0]  width;
    logic [9:0]  span;

    assign offset = cfg_toff[16*s+:16];
    assign width = cfg_twidth[10*s+:10];
    assign span = (width > 10'(MAX_DRIFT_BINS)) ? 10'(MAX_DRIFT_BINS) : width;

    always_ff @(posedge config_clk) begin
      bend[s] <= cfg_bend[16*s+:16];
      width0[s] <= cfg_width0[10*s+:10];
      width1[s] <= cfg_width1[16*s+:16];
      smask[s] <= cfg_smask[SECTORS*s+:SECTORS];
      time_start[s] <= offset;
      time_end[s] <= 17'(offset) + 17'(span) - 17'd1;
      time_empty[s] <= width == 10'd0;
    end
  end

  // Pending slot contents
  logic [SLOTS-1:0]                     pending_filled;
  logic [SLOTS-1:0][7:0]                pending_id;
  logic [SLOTS-1:0][11:0]               pending_crossing;
  logic [7:0]                           pending_event;
  logic [STATIONS-1:0][SECTORS-1:0]     pending_smask;
  logic [STATIONS-1:0][15:0]            pending_time_start;
  logic [STATIONS-1:0][16:0]            pending_time_end;
  logic [STATIONS-1:0]                  pending_time_empty;
  logic [SLOTS-1:0][STATIONS-1:0][10:0] pending_phi_low;
  logic [SLOTS-1:0][STATIONS-1:0][10:0] pending_phi_high;
  logic [SLOTS-1:0][STATIONS-1:0]       pending_phi_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_filled <= '0;
    end else if (trk_open && state == SET_FREE) begin
      pending_filled <= '0;
    end else if (track_load) begin
      pending_filled[track_slot] <= 1'b1;
    end
  end

  // A bx past the orbit is folded back, so that the window test is taken modulo the orbit.
  logic [12:0] wrapped_bx;

  assign wrapped_bx = {1'b0, trk_bx} - 13'(ORBIT_BINS / 32);

  always_ff @(posedge clk) begin
    if (trk_open && state == SET_FREE) pending_event <= trk_event;
    if (track_load) pending_id[track_slot] <= trk_id;
    if (track_load) pending_crossing[track_slot] <= wrapped_bx[12] ? trk_bx : wrapped_bx[11:0];
  end

  always_ff @(posedge clk) begin
    if (trk_close && state == SET_LOADING) begin
      pending_smask <= smask;
      pending_time_start <= time_start;
      pending_time_end <= time_end;
      pending_time_empty <= time_empty;
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_pending
    for (genvar s = 0; s < STATIONS; s++) begin : g_station
      logic window_clk;

      clock_gate u_window_gate (
        .clk        (clk),
        .enable     (write_valid & (write_slot == SLOT_BITS'(j)) & (write_station == 2'(s))),
        .test_enable(scan_en),
        .gclk       (window_clk)
      );

      logic [10:0] phi_low_q;
      logic [10:0] phi_high_q;
      logic        phi_wrap_q;

      always_ff @(posedge window_clk) begin
        phi_low_q <= write_phi_low;
        phi_high_q <= write_phi_high;
        phi_wrap_q <= write_phi_wrap;
      end

      assign pending_phi_low[j][s] = phi_low_q;
      assign pending_phi_high[j][s] = phi_high_q;
      assign pending_phi_wrap[j][s] = phi_wrap_q;
    end
  end

  // Active time windows
  logic time_clk;

  clock_gate u_time_gate (
    .clk        (clk),
    .enable     (copy_time),
    .test_enable(scan_en),
    .gclk       (time_clk)
  );

  always_ff @(posedge time_clk) begin
    active_time_start <= pending_time_start;
    active_time_end <= pending_time_end;
    active_time_empty <= pending_time_empty;
  end

  // Active slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_filled <= '0;
    end else if (copy_windows) begin
      active_filled <= pending_filled;
    end
  end

  logic event_clk;

  clock_gate u_event_gate (
    .clk        (clk),
    .enable     (copy_windows),
    .test_enable(scan_en),
    .gclk       (event_clk)
  );

  logic [STATIONS-1:0][SECTORS-1:0] active_smask;

  always_ff @(posedge event_clk) begin
    active_event <= pending_event;
    active_smask <= pending_smask;
  end

  // The window select is registered one stage ahead of the compare, so it sees the first beat of an event while the
  // active set still holds the previous one, and takes the pending set's flags for it.
  assign select_filled = copy_windows ? pending_filled : active_filled;
  assign select_smask = copy_windows ? pending_smask : active_smask;

  for (genvar j = 0; j < SLOTS; j++) begin : g_active
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (copy_windows),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    logic [7:0]                 id_q;
    logic [11:0]                crossing_q;
    logic [STATIONS-1:0][10:0]  phi_low_q;
    logic [STATIONS-1:0][10:0]  phi_high_q;
    logic [STATIONS-1:0]        phi_wrap_q;

    always_ff @(posedge slot_clk) begin
      id_q <= pending_id[j];
      crossing_q <= pending_crossing[j];
      phi_low_q <= pending_phi_low[j];
      phi_high_q <= pending_phi_high[j];
      phi_wrap_q <= pending_phi_wrap[j];
    end

    assign active_id[j] = id_q;
    assign active_crossing[j] = crossing_q;
    assign active_phi_low[j] = phi_low_q;
    assign active_phi_high[j] = phi_high_q;
    assign active_phi_wrap[j] = phi_wrap_q;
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

  // Track bus protocol
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trk_open && state != SET_FREE));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trk_open && !trk_switch && !configured));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trk_valid && state != SET_LOADING));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trk_valid && slot_count >= (SLOT_BITS + 1)'(SLOTS)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trk_close && state != SET_LOADING));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(event_start && state != SET_READY));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(event_start && !time_copied));

endmodule
