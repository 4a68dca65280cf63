// Node 0 of the configuration ring, with the sector enables and the counter snapshot.
// Bytes taken at the ring input pass through the node register one ring_clk cycle later, with the header and a
// read's data bytes rewritten as in every tile node. An accepted apply or a snapshot write raises a copy request that
// the core side answers in one cycle, taking the sector enables or capturing the live counters. A snapshot returns to
// the ring side when the acknowledge is seen, so every crossing rests on the same four-phase handshake.
module ring_node
  import road_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  output logic [SECTORS-1:0]    cfg_sector_enable,
  output logic                  cfg_copied,
  output logic                  reset_hold,
  input  logic                  cfg_bind,
  input  logic                  apply_waiting,
  input  logic [COUNTERS*16-1:0] counters
);

  // Header fields of the arriving byte
  logic [3:0] in_hop;
  logic       in_write;
  logic       in_broadcast;
  logic       in_refused;
  logic       in_done;

  assign in_hop = ring_in_data[RING_HOP_LSB+:4];
  assign in_write = ring_in_data[RING_WRITE_BIT];
  assign in_broadcast = ring_in_data[RING_BCAST_BIT];
  assign in_refused = ring_in_data[RING_REFUSED_BIT];
  assign in_done = ring_in_data[RING_DONE_BIT];

  // Packet state
  logic [1:0] position;
  logic       packet_taken;
  logic       packet_write;
  logic       packet_broadcast;
  logic       packet_refused;
  logic [7:0] packet_address;
  logic [7:0] packet_data_low;
  logic [7:0] read_high;

  // Ring registers
  logic [SECTORS-1:0] sector_enable;
  logic [15:0]        snapshot [COUNTERS];
  logic               refused_flag;

  // Copy handshake
  logic copy_request;
  logic copy_snapshot;
  logic ack_seen;
  logic copy_busy;
  logic request_seen;
  logic copy_ack;
  logic copy_now;
  logic stale_request;
  logic apply_copy;
  logic ring_quiet;
  logic quiet_seen;

  assign copy_busy = copy_request | ack_seen;

  // Apply hold
  // We refuse an apply for APPLY_HOLDOFF cycles after its byte 3, since apply_waiting rises only once all nine copies
  // are in, and an apply taken before that could reach some nodes and not others. The same holds while the core side
  // still ignores requests after a core reset. Refusal is decided at the header, before the address is known, so the
  // hold starts only at an apply's commit.
  logic       waiting_core;
  logic       waiting_seen;
  logic       settling_seen;
  logic [4:0] holdoff_count;
  logic       apply_hold;

  // apply_waiting combines the nine copy flags of the core side. It is
  // registered once in clk, so the synchronizer samples a single flop and no
  // glitch of the combination can reach the ring domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_core <= 1'b0;
    end else begin
      waiting_core <= apply_waiting;
    end
  end

  sync_cell #(
    .WIDTH(1)
  ) u_waiting_sync (
    .clk(ring_clk),
    .d  (waiting_core),
    .q  (waiting_seen)
  );

  sync_cell #(
    .WIDTH(1)
  ) u_settling_sync (
    .clk(ring_clk),
    .d  (stale_request),
    .q  (settling_seen)
  );

  assign apply_hold = waiting_seen | settling_seen | (holdoff_count != 5'd0);

  // Header decision
  logic       header_taken;
  logic       header_refused;
  logic [7:0] out_byte;
  logic [15:0] read_data;

  always_comb begin
    header_taken = 1'b0;
    header_refused = 1'b0;
    if (in_broadcast) begin
      header_taken = in_write & ~in_refused;
      header_refused = header_taken & (copy_busy | apply_hold);
    end else if (!in_done && in_hop == 4'd0) begin
      header_taken = 1'b1;
      header_refused = in_write & copy_busy;
    end
  end

  // Outgoing byte
  always_comb begin
    out_byte = ring_in_data;
    case (position)
      2'd0: begin
        if (header_taken) begin
          out_byte[RING_DONE_BIT] = 1'b1;
          out_byte[RING_REFUSED_BIT] = in_refused | header_refused;
        end else if (!in_broadcast && !in_done) begin
          out_byte[RING_HOP_LSB+:4] = in_hop - 4'd1;
        end
      end
      2'd2: begin
        if (packet_taken && !packet_write) out_byte = read_data[7:0];
      end
      2'd3: begin
        if (packet_taken && !packet_write) out_byte = read_high;
      end
      default: ;
    endcase
  end

  // Read mux
  always_comb begin
    read_data = '0;
    if (packet_address == REG_SECTOR_ENABLE) read_data = {4'd0, sector_enable};
    if (packet_address == REG_STATUS) read_data = {13'd0, apply_hold, refused_flag, copy_busy};
    for (int i = 0; i < COUNTERS; i++) begin
      if (packet_address == REG_COUNTERS + 8'(i)) read_data = snapshot[i];
    end
  end

  // Packet tracking and node register
  logic header_byte;
  logic commit;
  logic register_write;
  logic start_apply;
  logic start_snapshot;
  logic [SECTORS-1:0] write_data;

  assign header_byte = ring_in_valid & (position == 2'd0);
  assign commit = ring_rst_n & ring_in_valid & (position == 2'd3) & packet_taken & packet_write & ~packet_refused;
  assign register_write = commit & ~packet_broadcast;
  assign start_apply = commit & packet_broadcast & (packet_address == REG_APPLY);
  assign start_snapshot = register_write & (packet_address == REG_SNAPSHOT);
  assign write_data = {ring_in_data[SECTORS-9:0], packet_data_low};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
      packet_taken <= 1'b0;
      packet_write <= 1'b0;
      packet_broadcast <= 1'b0;
      packet_refused <= 1'b0;
      packet_address <= 8'd0;
      packet_data_low <= 8'd0;
      read_high <= 8'd0;
      refused_flag <= 1'b0;
      holdoff_count <= 5'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
      if (ring_in_valid) position <= position + 2'd1;
      if (header_byte) begin
        packet_taken <= header_taken;
        packet_write <= in_write;
        packet_broadcast <= in_broadcast;
        packet_refused <= header_refused;
      end
      if (header_byte && header_refused) refused_flag <= 1'b1;
      if (ring_in_valid && position == 2'd1) packet_address <= ring_in_data;
      if (ring_in_valid && position == 2'd2) packet_data_low <= ring_in_data;
      if (ring_in_valid && position == 2'd2) read_high <= read_data[15:8];
      if (start_apply) holdoff_count <= 5'(APPLY_HOLDOFF - 1);
      else if (holdoff_count != 5'd0) holdoff_count <= holdoff_count - 5'd1;
    end
  end

  // Ring quiet after a core reset
  // The ring side reports that it has seen the core settling and that no packet is open at node 0. From then on it
  // refuses every apply until the settling ends, so every apply taken before the reset has already passed node 0.
  logic [1:0] position_next;

  assign position_next = ring_in_valid ? position + 2'd1 : position;

  // A ring reset empties the ring, so no packet is open while it lasts.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) ring_quiet <= settling_seen;
    else ring_quiet <= settling_seen & (position_next == 2'd0);
  end

  // Ring reset hold
  // The request is withdrawn in the first reset cycle, but the registers that the core copies keep their values for
  // RING_CLEAR_DELAY more cycles, because the core may have seen the request just before it fell.
  // The delay is a shift register of ones rather than a counter, so it also settles from an unknown power-up state.
  logic [RING_CLEAR_DELAY-1:0] reset_age;
  logic                        clear_registers;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) reset_age <= '0;
    else reset_age <= {reset_age[RING_CLEAR_DELAY-2:0], 1'b1};
  end

  assign clear_registers = ~ring_rst_n & reset_age[RING_CLEAR_DELAY-1];

  // Sector enables
  logic enable_write;
  logic enable_clk;

  assign enable_write = register_write & (packet_address == REG_SECTOR_ENABLE);

  clock_gate u_enable_gate (
    .clk        (ring_clk),
    .enable     (enable_write | clear_registers),
    .test_enable(scan_en),
    .gclk       (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (clear_registers) sector_enable <= SECTOR_ENABLE_RESET;
    else sector_enable <= write_data;
  end

  // Ring side of the handshake
  sync_cell #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .d  (copy_ack),
    .q  (ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_request <= 1'b0;
    end else if (start_apply || start_snapshot) begin
      copy_request <= 1'b1;
    end else if (ack_seen) begin
      copy_request <= 1'b0;
    end
  end

  // The request type is read by the core while the request is up, so it is held through the reset like the
  // registers.
  always_ff @(posedge ring_clk) begin
    if (clear_registers) copy_snapshot <= 1'b0;
    else if (start_apply || start_snapshot) copy_snapshot <= start_snapshot;
  end

  // Core side of the handshake
  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (copy_request),
    .q  (request_seen)
  );

  assign copy_now = request_seen & ~copy_ack;
  assign apply_copy = copy_now & ~copy_snapshot & ~stale_request;

  // The acknowledge ignores the core reset. Cleared while the request is still up, it would reopen copy_now and reload
  // the capture while the ring side may be loading it, so a copy cut by a core reset completes on what it took.
  always_ff @(posedge clk) begin
    copy_ack <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_copied <= 1'b0;
    end else begin
      if (apply_copy) cfg_copied <= 1'b1;
      else if (cfg_bind) cfg_copied <= 1'b0;
    end
  end

  // Stale requests after a core reset
  // Requests seen in the first RESET_SETTLE cycles of the settling window are acknowledged but not copied. An apply that
  // straddles the reset has lost its copies in the nodes ahead, and its later nodes would otherwise hold copies that
  // a following apply could be bound with. Node 0 refuses an apply until this window has closed.
  sync_cell #(
    .WIDTH(1)
  ) u_quiet_sync (
    .clk(clk),
    .d  (ring_quiet),
    .q  (quiet_seen)
  );

  // The window opens only once the ring side reports quiet, and reset_hold keeps the tiles in reset until then. The
  // host may hold back an apply's last byte for any time, so a fixed window from the reset could close before that byte
  // reaches the nodes. The report counts only after RESET_NOTICE cycles, when it must reflect this reset's settling.
  logic [7:0] settle_count;
  logic       hold_done;

  assign hold_done = reset_hold & quiet_seen & (settle_count >= 8'(RESET_NOTICE));

  always_ff @(posedge clk) begin
    if (!rst_n) reset_hold <= 1'b1;
    else if (hold_done) reset_hold <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold_done) begin
      settle_count <= 8'd0;
    end else if (settle_count != 8'(RESET_SETTLE)) begin
      settle_count <= settle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stale_request <= 1'b1;
    else if (!reset_hold && settle_count == 8'(RESET_SETTLE) && !request_seen) stale_request <= 1'b0;
  end

  // Staged sector enables, without a reset as in the tiles
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (apply_copy),
    .test_enable(scan_en),
    .gclk       (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    cfg_sector_enable <= sector_enable;
  end

  // Counter capture in the core
  logic        capture_clk;
  logic [15:0] captured [COUNTERS];

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (copy_now & copy_snapshot),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      captured[i] <= counters[16*i+:16];
    end
  end

  // Snapshot on the ring side, loaded as the request falls
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = ring_rst_n & copy_request & ack_seen & copy_snapshot;

  clock_gate u_snapshot_gate (
    .clk        (ring_clk),
    .enable     (snapshot_load | ~ring_rst_n),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!ring_rst_n) snapshot[i] <= 16'd0;
      else snapshot[i] <= captured[i];
    end
  end

  // Checks, armed by the first core reset. A synchronizer that starts at random can pull the reset low for a cycle or
  // two before the first one, so it counts once it has held for eight cycles. Only the check reads the flag.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  logic [3:0] reset_seen_cycles = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_seen_cycles <= '0;
    end else if (!reset_seen_cycles[3]) begin
      reset_seen_cycles <= reset_seen_cycles + 4'd1;
    end
    if (!rst_n && reset_seen_cycles[3]) begin
      reset_seen <= 1'b1;
    end
  end

  // The capture loads only in a request's first cycle, so it stays still while the ring side may load it, core reset
  // or not.
  capture_once: assert property (@(posedge clk) disable iff (!reset_seen) !(copy_now && copy_snapshot && $past(request_seen)));

endmodule
