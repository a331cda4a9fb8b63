// ============================================================================
// ingress_decoder.sv
// Snapshot beat registers and record steering to lanes
// ============================================================================

module ingress_decoder
  import obr_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                snap_enable,

  input  logic                                snap_valid,
  output logic                                snap_ready,
  input  logic [4*REC_BITS-1:0]               snap_data,

  output logic [LANES-1:0]                    rec_valid,
  output logic [LANES*LANE_REC_BITS-1:0]      rec_data,
  input  logic [LANES-1:0]                    rec_ready,
  input  logic [LANES-1:0]                    book_freed,

  input  logic [SLOTS-1:0]                    busy,
  input  logic [SLOTS-1:0]                    busy_next,
  input  logic [SLOTS-1:0]                    slot_queued,
  input  logic [SLOTS-1:0]                    slot_late,
  input  logic                                port_take,
  input  logic [SLOT_BITS-1:0]                upd_slot,
  output logic                                port_busy,
  output logic                                claim_valid,
  output logic [SLOT_BITS-1:0]                claim_slot,

  output logic                                orphan_seen,
  output logic                                open_limit_seen,
  output logic                                restart_seen,
  output logic [2:0]                          records_accepted
);

  localparam int RECORDS     = 4;
  localparam int CREDITS     = 2;
  localparam int BUSY_LIMIT  = 8;
  localparam int ABORT_BLANK = LANE_REC_BITS - 2 - SLOT_BITS;

  // Record in the beat registers: the lane word less the kind MSB
  typedef struct packed {
    logic                 header;
    logic [SLOT_BITS-1:0] slot;
    logic                 side;
    logic                 end_marker;
    logic                 empty;
    logic [31:0]          price;
    logic [31:0]          quantity;
    logic [11:0]          count;
  } record_t;

  function automatic record_t unpack_record(input logic [REC_BITS-1:0] raw);
    record_t record;
    record.header     = raw[REC_HEADER];
    record.slot       = raw[REC_SLOT_MSB:REC_SLOT_LSB];
    record.side       = raw[REC_SIDE];
    record.end_marker = raw[REC_END];
    record.empty      = raw[REC_EMPTY];
    record.price      = raw[REC_PRICE_MSB:REC_PRICE_LSB];
    record.quantity   = raw[REC_QTY_MSB:REC_QTY_LSB];
    record.count      = raw[REC_COUNT_MSB:REC_COUNT_LSB];
    return record;
  endfunction

  record_t [RECORDS-1:0]                      pin_record;
  logic    [RECORDS-1:0]                      pin_present;
  logic                                       take;

  record_t [RECORDS-1:0]                      beat_q;
  logic    [RECORDS-1:0]                      pending_q;
  record_t [RECORDS-1:0]                      skid_q;
  logic    [RECORDS-1:0]                      skid_present_q;
  logic                                       skid_full_q;
  logic                                       snap_ready_q;
  logic    [2:0]                              pin_count;
  logic    [2:0]                              records_accepted_q;

  logic    [RECORDS-1:0]                      remaining;
  logic                                       beat_done;
  logic                                       beat_from_skid;
  logic                                       beat_from_pins;
  logic                                       beat_load;
  logic                                       skid_load;
  logic                                       skid_full_next;
  logic                                       beat_clock;
  logic                                       skid_clock;

  logic    [LANES-1:0]                        rec_ready_q;
  logic    [LANES-1:0]                        book_freed_q;
  logic    [LANES-1:0]                        open_valid_q;
  logic    [LANES-1:0]                        open_ask_q;
  logic    [LANES-1:0][SLOT_BITS-1:0]         open_slot_q;
  logic    [LANES-1:0][1:0]                   credit_q;

  logic                                       port_valid_q;
  logic    [SLOT_BITS-1:0]                    port_slot_q;
  logic    [SLOTS-1:0]                        port_onehot;
  logic    [SLOTS-1:0]                        claimable_q;
  logic    [SLOTS-1:0]                        queued_q;
  logic    [5:0]                              books_counted;
  logic                                       busy_full_q;
  logic                                       claim_room;
  logic                                       port_open;
  logic                                       header_claimed_q;
  logic    [LANES-1:0]                        free_lane;
  logic    [LANES-1:0]                        header_lane;
  logic                                       all_open;

  logic    [LANES-1:0]                        open_match [RECORDS];
  logic    [LANES-1:0]                        claimed_before [RECORDS];
  logic    [LANES-1:0]                        abort_lane [RECORDS];
  logic    [RECORDS-1:0]                      is_level;
  logic    [RECORDS-1:0]                      is_header;
  logic    [RECORDS-1:0]                      has_book;
  logic    [RECORDS-1:0]                      port_match;
  logic    [RECORDS-1:0]                      orphan;
  logic    [RECORDS-1:0]                      level_clear;
  logic    [RECORDS-1:0]                      abort_clear;
  logic    [RECORDS-1:0]                      record_claimable;
  logic    [RECORDS-1:0]                      record_queued;
  logic    [RECORDS-1:0]                      claim_clear;
  logic    [RECORDS-1:0]                      header_clear;
  logic    [RECORDS-1:0]                      passes;
  logic    [RECORDS-1:0]                      turn;
  logic    [RECORDS-1:0]                      front;
  logic    [LANES-1:0]                        claimed;
  logic                                       in_turn;
  logic                                       none_pending;
  logic    [RECORDS-1:0]                      level_go;
  logic    [RECORDS-1:0]                      drop;
  logic    [RECORDS-1:0]                      claim_go;
  logic    [RECORDS-1:0]                      header_go;
  logic    [RECORDS-1:0]                      abort_go;
  logic    [RECORDS-1:0]                      consumed;

  logic    [RECORDS-1:0]                      lane_pick [LANES];
  logic    [LANES-1:0]                        lane_abort;
  logic    [LANES-1:0]                        lane_abort_word;
  logic    [RECORDS-1:0]                      front_header;
  logic    [LANES-1:0]                        lane_send;
  logic    [LANES-1:0]                        lane_chosen;
  logic    [LANES-1:0]                        lane_end;
  logic    [LANES-1:0][LANE_REC_BITS-1:0]     lane_word;
  logic    [LANES-1:0]                        rec_valid_q;

  logic                                       claim_going;
  logic                                       header_going;
  logic    [SLOT_BITS-1:0]                    header_going_slot;
  logic                                       orphan_q;
  logic                                       open_limit_q;
  logic                                       restart_q;

  // ---------------------------------------------------------------------------
  // Beat input
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      pin_record[r]  = unpack_record(snap_data[r*REC_BITS +: REC_BITS]);
      pin_present[r] = snap_data[r*REC_BITS + REC_VALID];
    end
  end

  always_comb begin
    pin_count = '0;
    for (int r = 0; r < RECORDS; r++) begin
      pin_count = pin_count + 3'(pin_present[r]);
    end
  end

  assign take = snap_valid && snap_ready_q;

  // ---------------------------------------------------------------------------
  // Beat and skid control
  // ---------------------------------------------------------------------------
  // A beat goes straight into the beat registers when the current beat
  // finishes in the same cycle, and into the skid registers otherwise.
  // beat_done leaves headers out, so a beat that ends with a header finishes
  // one cycle after the header goes. This keeps the header lookups off the
  // clock gate enables.
  assign remaining      = pending_q & ~consumed;
  assign beat_done      = passes == '1;
  assign beat_from_skid = beat_done && skid_full_q;
  assign beat_from_pins = beat_done && !skid_full_q && take;
  assign beat_load      = beat_from_skid || beat_from_pins;
  assign skid_load      = take && !beat_from_pins;
  assign skid_full_next = skid_load || (skid_full_q && !beat_from_skid);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pending_q          <= '0;
      skid_full_q        <= 1'b0;
      snap_ready_q       <= 1'b0;
      records_accepted_q <= '0;
    end else begin
      if (beat_from_skid) begin
        pending_q <= skid_present_q;
      end else if (beat_from_pins) begin
        pending_q <= pin_present;
      end else begin
        pending_q <= remaining;
      end
      skid_full_q        <= skid_full_next;
      snap_ready_q       <= snap_enable && !skid_full_next;
      records_accepted_q <= take ? pin_count : '0;
    end
  end

  clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_q <= skid_full_q ? skid_q : pin_record;
  end

  clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q         <= pin_record;
    skid_present_q <= pin_present;
  end

  // ---------------------------------------------------------------------------
  // Lane status from the partitions
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rec_ready_q  <= '0;
      book_freed_q <= '0;
    end else begin
      rec_ready_q  <= rec_ready;
      book_freed_q <= book_freed;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane choice for a header
  // ---------------------------------------------------------------------------
  // A lane takes a header when it has no open book and fewer than two books.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free_lane[l] = !open_valid_q[l] && credit_q[l] != '0 && rec_ready_q[l];
    end
  end

  assign header_lane = free_lane & (~free_lane + 1'b1);
  assign all_open    = &open_valid_q;

  // ---------------------------------------------------------------------------
  // Updater port copy
  // ---------------------------------------------------------------------------
  // The slot of each updater request is also taken here from the pins, at the
  // edge where the stall's port flop takes it. The crossing from the north
  // edge then falls on the input path, which has about half a cycle to
  // spare, and not on the claim and take decisions. The stall's busy lookup
  // is made here too, so that one bit crosses the die and not the busy bits.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_take;
    end
  end

  always_ff @(posedge core_clk) begin
    port_slot_q <= upd_slot;
  end

  assign port_busy = busy[port_slot_q];

  // ---------------------------------------------------------------------------
  // Slot views for the claim and the take
  // ---------------------------------------------------------------------------
  // The stall's late and early requests cross the die into these registers,
  // so the claim and the take see them a cycle late. A request in the port
  // flop is counted as the stall register will hold it in the next cycle,
  // late if its slot is busy now and early if not.
  //
  // A claim is never early on this view. A late request in the stall
  // register was in the port flop a cycle before, and one in the hold buffer
  // was in the stall register or the buffer, so each is already in the copy.
  // This holds when the slot's busy bit falls at that edge too.
  //
  // A take is never early either. An early request outstanding now was in
  // the port flop or past it a cycle ago, unless it is in the port flop now,
  // which an unclaimed header reads directly.
  always_comb begin
    port_onehot              = '0;
    port_onehot[port_slot_q] = port_valid_q;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      claimable_q <= '1;
      queued_q    <= '0;
    end else begin
      claimable_q <= ~(busy_next | slot_late | (port_onehot & busy));
      queued_q    <= slot_queued | (port_onehot & ~busy);
    end
  end

  // ---------------------------------------------------------------------------
  // Busy book limit
  // ---------------------------------------------------------------------------
  // A slot counts while it is not claimable, which covers every slot that is
  // busy or holds late requests. The count is made from registers only, and
  // the claim, which comes late in the cycle, is added at the last gate.
  always_comb begin
    books_counted = '0;
    for (int s = 0; s < SLOTS; s++) begin
      books_counted = books_counted + 6'(!claimable_q[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy_full_q <= 1'b0;
    end else if (claim_going) begin
      busy_full_q <= books_counted >= 6'(BUSY_LIMIT - 1);
    end else begin
      busy_full_q <= books_counted >= 6'(BUSY_LIMIT);
    end
  end

  assign claim_room = !header_claimed_q && !busy_full_q && free_lane != '0;
  assign port_open  = port_valid_q && !header_claimed_q;

  // ---------------------------------------------------------------------------
  // Record decisions
  // ---------------------------------------------------------------------------
  // Records resolve in order. A level record goes to the lane of its open
  // book unless an earlier record of the beat takes that lane this cycle. A
  // header acts only as the first pending record of the beat and ends its
  // cycle, because it reads and changes the book table that the records
  // around it see.
  //
  // A header is claimed first, which sets its busy bit, and is taken once
  // the updater requests of its slot from before the claim are in their
  // banks. Both happen at one edge when none is outstanding. Requests
  // transferred from the claim edge on see the busy bit and are held as late,
  // so the port flop is not looked at once the header is claimed.
  always_comb begin
    // book, port and slot lookups
    for (int r = 0; r < RECORDS; r++) begin
      for (int l = 0; l < LANES; l++) begin
        open_match[r][l] = open_valid_q[l] && open_slot_q[l] == beat_q[r].slot;
      end
      port_match[r]       = port_open && port_slot_q == beat_q[r].slot;
      record_claimable[r] = claimable_q[beat_q[r].slot];
      record_queued[r]    = queued_q[beat_q[r].slot];
      is_level[r]         = pending_q[r] && !beat_q[r].header;
      is_header[r]        = pending_q[r] && beat_q[r].header;
      has_book[r]         = |open_match[r];
    end

    // lanes wanted by earlier records
    claimed = '0;
    for (int r = 0; r < RECORDS; r++) begin
      claimed_before[r] = claimed;
      claimed           = claimed | ({LANES{is_level[r]}} & open_match[r]);
    end

    // each record on its own
    for (int r = 0; r < RECORDS; r++) begin
      abort_lane[r]   = has_book[r] ? open_match[r] : {{(LANES-1){1'b0}}, all_open};
      orphan[r]       = is_level[r] && !has_book[r];
      level_clear[r]  = |(open_match[r] & rec_ready_q & ~claimed_before[r]);
      abort_clear[r]  = |(abort_lane[r] & rec_ready_q);
      claim_clear[r]  = claim_room && !has_book[r] && record_claimable[r];
      header_clear[r] = (header_claimed_q || claim_clear[r]) && !has_book[r] && !record_queued[r]
                     && !port_match[r] && free_lane != '0;
      passes[r]       = !pending_q[r] || orphan[r] || (is_level[r] && level_clear[r]);
    end

    // turn: every earlier record goes or drops in this cycle
    // front: no earlier record is pending
    in_turn      = 1'b1;
    none_pending = 1'b1;
    for (int r = 0; r < RECORDS; r++) begin
      turn[r]      = in_turn;
      front[r]     = none_pending;
      in_turn      = in_turn && passes[r];
      none_pending = none_pending && !pending_q[r];
    end

    // decisions
    for (int r = 0; r < RECORDS; r++) begin
      front_header[r] = front[r] && is_header[r];
      level_go[r]     = turn[r] && is_level[r] && level_clear[r];
      drop[r]         = turn[r] && orphan[r];
      claim_go[r]     = front_header[r] && claim_clear[r];
      header_go[r]    = front_header[r] && header_clear[r];
      abort_go[r]     = front_header[r] && abort_clear[r];
      consumed[r]     = level_go[r] || drop[r] || header_go[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane words
  // ---------------------------------------------------------------------------
  // The word for a lane is chosen without waiting for the go decisions. Only
  // the first pending level record of a lane can go to it, a header goes only
  // to a lane with no open book, and an abort leaves nothing else to go. A
  // chosen word opens the lane's word clock whether it goes or not, because
  // the go decisions come too late for a gate enable, and rec_valid tells
  // the lane which words went.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_abort[l]      = 1'b0;
      lane_end[l]        = 1'b0;
      lane_send[l]       = 1'b0;
      lane_abort_word[l] = 1'b0;
      for (int r = 0; r < RECORDS; r++) begin
        lane_pick[l][r]    = (is_level[r] && open_match[r][l] && !claimed_before[r][l])
                          || (front_header[r] && header_lane[l]);
        lane_abort_word[l] = lane_abort_word[l] || (front_header[r] && abort_lane[r][l]);
        lane_abort[l]      = lane_abort[l] || (abort_go[r] && abort_lane[r][l]);
        lane_end[l]        = lane_end[l] || (level_go[r] && open_match[r][l] && beat_q[r].end_marker);
        lane_send[l]       = lane_send[l] || (level_go[r] && open_match[r][l]) || (header_go[r] && header_lane[l]);
      end
      lane_send[l]   = lane_send[l] || lane_abort[l];
      lane_chosen[l] = lane_abort_word[l] || |lane_pick[l];
      if (lane_abort_word[l]) begin
        lane_word[l] = {KIND_ABORT, open_slot_q[l], ABORT_BLANK'(0)};
      end else begin
        lane_word[l] = '0;
        for (int r = 0; r < RECORDS; r++) begin
          lane_word[l] = lane_word[l] | ({LANE_REC_BITS{lane_pick[l][r]}} & {1'b0, beat_q[r]});
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rec_valid_q <= '0;
    end else begin
      rec_valid_q <= lane_send;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_word
    logic                     word_clock;
    logic [LANE_REC_BITS-1:0] word_q;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (lane_chosen[l]),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q <= lane_word[l];
    end

    assign rec_data[l*LANE_REC_BITS +: LANE_REC_BITS] = word_q;
  end

  assign rec_valid = rec_valid_q;

  // ---------------------------------------------------------------------------
  // Claim, open books and lane credits
  // ---------------------------------------------------------------------------
  always_comb begin
    claim_going       = claim_go != '0;
    header_going      = header_go != '0;
    header_going_slot = '0;
    for (int r = 0; r < RECORDS; r++) begin
      header_going_slot = header_going_slot | ({SLOT_BITS{front_header[r]}} & beat_q[r].slot);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      header_claimed_q <= 1'b0;
      open_valid_q     <= '0;
      open_ask_q       <= '0;
      open_slot_q      <= '0;
      credit_q         <= {LANES{2'(CREDITS)}};
    end else begin
      header_claimed_q <= (header_claimed_q || claim_going) && !header_going;
      for (int l = 0; l < LANES; l++) begin
        if (header_going && header_lane[l]) begin
          open_valid_q[l] <= 1'b1;
          open_ask_q[l]   <= 1'b0;
          open_slot_q[l]  <= header_going_slot;
        end else if (lane_abort[l] || (lane_end[l] && open_ask_q[l])) begin
          open_valid_q[l] <= 1'b0;
        end else if (lane_end[l]) begin
          open_ask_q[l]   <= 1'b1;
        end
        credit_q[l] <= credit_q[l] + 2'(book_freed_q[l]) - 2'(header_going && header_lane[l]);
      end
    end
  end

  assign claim_valid = claim_going;
  assign claim_slot  = header_going_slot;

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      orphan_q     <= 1'b0;
      open_limit_q <= 1'b0;
      restart_q    <= 1'b0;
    end else begin
      orphan_q     <= drop != '0;
      open_limit_q <= (abort_go & ~has_book) != '0;
      restart_q    <= (abort_go & has_book) != '0;
    end
  end

  assign snap_ready       = snap_ready_q;
  assign orphan_seen      = orphan_q;
  assign open_limit_seen  = open_limit_q;
  assign restart_seen     = restart_q;
  assign records_accepted = records_accepted_q;

endmodule
