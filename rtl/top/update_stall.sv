// ============================================================================
// update_stall.sv
// Updater port with the per-key stall
// ============================================================================

module update_stall
  import obr_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          upd_enable,

  input  logic                          upd_valid,
  output logic                          upd_ready,
  input  logic                          upd_write,
  input  logic [ADDR_BITS-1:0]          upd_addr,
  input  logic [WORD_BITS-1:0]          upd_wdata,
  output logic                          upd_rvalid,
  output logic [ADDR_BITS-1:0]          upd_raddr,
  output logic [WORD_BITS-1:0]          upd_rdata,

  input  logic                          port_busy,
  input  logic [SLOTS-1:0]              busy_mask,
  output logic [SLOTS-1:0]              slot_queued,
  output logic [SLOTS-1:0]              slot_late,
  output logic                          port_take,

  output logic                          upd_req_valid,
  input  logic                          upd_req_ready,
  output logic                          upd_req_write,
  output logic [ADDR_BITS-1:0]          upd_req_addr,
  output logic [WORD_BITS-1:0]          upd_req_wdata,
  input  logic                          upd_done,
  input  logic                          upd_rsp_valid,
  input  logic [ADDR_BITS-1:0]          upd_rsp_addr,
  input  logic [WORD_BITS-1:0]          upd_rsp_data,

  output logic                          held_seen,
  output logic                          hold_full_seen
);

  localparam int REQUEST_BITS = ADDR_BITS + WORD_BITS + 1;
  localparam int SLOT_MSB     = ADDR_BITS + WORD_BITS - 1;
  // Eight busy books with four racing requests each, the port and stall
  // registers, and one more so that a request for an idle slot is still
  // taken.
  localparam int CAPACITY     = 35;

  logic                                 take;
  logic                                 upd_ready_q;

  logic                                 port_valid_q;
  logic [REQUEST_BITS-1:0]              port_request_q;
  logic [SLOT_BITS-1:0]                 port_slot;
  logic                                 port_clock;
  logic [5:0]                           port_count;
  logic                                 port_behind_insert;
  logic                                 port_behind_release;

  logic                                 stall_valid_q;
  logic [REQUEST_BITS-1:0]              stall_request_q;
  logic [SLOT_BITS-1:0]                 stall_slot;
  logic                                 stall_held_q;
  logic                                 stall_busy_q;
  logic [SLOTS-1:0]                     stall_onehot_q;
  logic [5:0]                           stall_count_q;
  logic [5:0]                           stall_rank;
  logic                                 stall_clock;

  logic [SLOTS-1:0]                     held_slots;
  logic [SLOTS-1:0]                     early_head;
  logic [SLOTS-1:0]                     late_held;
  logic                                 release_valid;
  logic [SLOT_BITS-1:0]                 release_slot;
  logic [REQUEST_BITS-1:0]              release_request;
  logic [5:0]                           occupancy;
  logic [6:0]                           held_next;
  logic                                 room_one;
  logic                                 room_two;
  logic                                 room;

  logic                                 req_ready_q;
  logic                                 done_q;
  logic                                 tracker_room;
  logic [SLOTS-1:0]                     inflight;
  logic                                 out_open;
  logic                                 release_take;
  logic                                 pass;
  logic                                 insert;
  logic                                 launch;
  logic [REQUEST_BITS-1:0]              launch_request;
  logic                                 out_valid_q;
  logic [REQUEST_BITS-1:0]              out_request_q;
  logic [SLOT_BITS-1:0]                 out_slot;
  logic [SLOTS-1:0]                     out_onehot;
  logic                                 out_clock;

  logic                                 rsp_valid_q;
  logic [ADDR_BITS-1:0]                 rsp_addr_q;
  logic [WORD_BITS-1:0]                 rsp_data_q;
  logic                                 rsp_clock;

  logic                                 held_q;
  logic                                 full_one_q;
  logic                                 full_two_q;

  // ---------------------------------------------------------------------------
  // Port flops
  // ---------------------------------------------------------------------------
  assign take = upd_valid && upd_ready_q;

  clock_gate u_port_gate (
    .clock       (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_request_q <= {upd_write, upd_addr, upd_wdata};
  end

  assign port_slot = port_request_q[SLOT_MSB -: SLOT_BITS];

  // ---------------------------------------------------------------------------
  // Slot lookup
  // ---------------------------------------------------------------------------
  // The slot's busy bit, held requests and count are looked up in the cycle
  // before the stall decides, and corrected for the request ahead and the
  // release that complete at the edge between. The busy bit is looked up
  // beside the busy bits, in the decoder's copy of the port flop.
  assign port_behind_insert  = stall_valid_q && insert && stall_slot == port_slot;
  assign port_behind_release = release_take && release_slot == port_slot;

  clock_gate u_stall_gate (
    .clock       (core_clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gated_clock (stall_clock)
  );

  always_ff @(posedge stall_clock) begin
    stall_request_q <= port_request_q;
    stall_onehot_q  <= SLOTS'(1) << port_slot;
    stall_busy_q    <= port_busy;
    stall_held_q    <= port_busy || held_slots[port_slot] || port_behind_insert;
    stall_count_q   <= port_count + 6'(port_behind_insert) - 6'(port_behind_release);
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid_q  <= 1'b0;
      stall_valid_q <= 1'b0;
    end else begin
      port_valid_q  <= take;
      stall_valid_q <= port_valid_q;
    end
  end

  assign stall_slot = stall_request_q[SLOT_MSB -: SLOT_BITS];

  // ---------------------------------------------------------------------------
  // Per-key stall
  // ---------------------------------------------------------------------------
  // A request for a busy slot, or behind a held request of its slot, is held.
  // A request that may go but finds the bank port taken also waits in the
  // hold buffer, from where it can leave in the next cycle. A request that
  // saw its slot busy is late, and the others are early.
  assign out_open     = req_ready_q && tracker_room;
  assign release_take = release_valid && out_open;
  assign pass         = stall_valid_q && !stall_held_q && out_open && !release_valid;
  assign insert       = stall_valid_q && !pass;
  assign stall_rank   = stall_count_q - 6'(release_take && release_slot == stall_slot);

  hold_buffer u_hold (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .query_slot      (port_slot),
    .query_count     (port_count),
    .insert          (insert),
    .insert_request  (stall_request_q),
    .insert_late     (stall_busy_q),
    .insert_onehot   (stall_onehot_q),
    .insert_rank     (stall_rank),
    .busy_mask       (busy_mask),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_request (release_request),
    .release_take    (release_take),
    .nonempty        (held_slots),
    .early_head      (early_head),
    .late_held       (late_held),
    .occupancy       (occupancy)
  );

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // The hold buffer counts the two flops ahead of it, so that up to 35
  // requests are held. Ready stays high while one more fits behind them. The
  // port's valid only selects between two precomputed limits, to keep the
  // input path short.
  assign held_next = 7'(occupancy) + 7'(insert) - 7'(release_take) + 7'(port_valid_q);
  assign room_one  = held_next < 7'(CAPACITY);
  assign room_two  = held_next < 7'(CAPACITY - 1);
  assign room      = take ? room_two : room_one;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      upd_ready_q <= 1'b0;
      held_q      <= 1'b0;
      full_one_q  <= 1'b0;
      full_two_q  <= 1'b0;
    end else begin
      upd_ready_q <= upd_enable && room;
      held_q      <= stall_valid_q && stall_busy_q;
      full_one_q  <= !room_one;
      full_two_q  <= !room_two;
    end
  end

  // The full flag is chosen after the edge by the port flop's valid, which is
  // the take of the cycle before, so that the upd_valid pin has no path
  // across the die to the register file.
  assign hold_full_seen = port_valid_q ? full_two_q : full_one_q;

  // ---------------------------------------------------------------------------
  // Bank request port
  // ---------------------------------------------------------------------------
  assign launch         = release_take || pass;
  assign launch_request = release_valid ? release_request : stall_request_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      out_valid_q <= launch;
      req_ready_q <= upd_req_ready;
      done_q      <= upd_done;
    end
  end

  clock_gate u_out_gate (
    .clock       (core_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_request_q <= launch_request;
  end

  assign upd_req_valid                                = out_valid_q;
  assign {upd_req_write, upd_req_addr, upd_req_wdata} = out_request_q;
  assign out_slot                                     = out_request_q[SLOT_MSB -: SLOT_BITS];
  assign out_onehot                                   = SLOTS'(1) << out_slot;

  inflight_tracker u_inflight (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .push      (out_valid_q),
    .push_slot (out_slot),
    .pop       (done_q),
    .room      (tracker_room),
    .pending   (inflight)
  );

  // A claimed header waits for the early requests of its slot. While the
  // slot is busy its late requests stand behind the early ones, so an early
  // head stands for every early entry. A header is not claimed while its slot
  // has a late request. The decoder keeps its own copy of the port flop.
  assign slot_queued = inflight
                     | early_head
                     | ({SLOTS{stall_valid_q && !stall_busy_q}} & stall_onehot_q)
                     | ({SLOTS{out_valid_q}} & out_onehot);
  assign slot_late   = late_held
                     | ({SLOTS{stall_valid_q && stall_busy_q}} & stall_onehot_q);
  assign port_take   = take;

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= upd_rsp_valid;
    end
  end

  // The gate opens in reset as well, so that the port's data starts at zero.
  clock_gate u_rsp_gate (
    .clock       (core_clk),
    .enable      (upd_rsp_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clock (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    if (!reset_n) begin
      rsp_addr_q <= '0;
      rsp_data_q <= '0;
    end else begin
      rsp_addr_q <= upd_rsp_addr;
      rsp_data_q <= upd_rsp_data;
    end
  end

  assign upd_ready      = upd_ready_q;
  assign upd_rvalid     = rsp_valid_q;
  assign upd_raddr      = rsp_addr_q;
  assign upd_rdata      = rsp_data_q;
  assign held_seen      = held_q;

endmodule
