// ============================================================================
// hold_buffer.sv
// Updater requests held per slot, released in order
// ============================================================================

module hold_buffer
  import obr_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic [SLOT_BITS-1:0]          query_slot,
  output logic [5:0]                    query_count,

  input  logic                          insert,
  input  logic [ADDR_BITS+WORD_BITS:0]  insert_request,
  input  logic                          insert_late,
  input  logic [SLOTS-1:0]              insert_onehot,
  input  logic [5:0]                    insert_rank,

  input  logic [SLOTS-1:0]              busy_mask,
  output logic                          release_valid,
  output logic [SLOT_BITS-1:0]          release_slot,
  output logic [ADDR_BITS+WORD_BITS:0]  release_request,
  input  logic                          release_take,

  output logic [SLOTS-1:0]              nonempty,
  output logic [SLOTS-1:0]              early_head,
  output logic [SLOTS-1:0]              late_held,
  output logic [5:0]                    occupancy
);

  localparam int ENTRIES      = 35;
  localparam int RANK_BITS    = 6;
  localparam int COUNT_BITS   = 6;
  localparam int REQUEST_BITS = ADDR_BITS + WORD_BITS + 1;
  localparam int SLOT_MSB     = ADDR_BITS + WORD_BITS - 1;

  // Bit s is set when any bit of the vector below s is set. For the lowest
  // set bit p that is every bit above p.
  function automatic logic [SLOTS-1:0] set_below(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [ENTRIES-1:0] entries_below(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  logic [ENTRIES-1:0]                   entry_valid_q;
  logic [ENTRIES-1:0]                   entry_head_q;
  logic [RANK_BITS-1:0]                 entry_rank_q [ENTRIES];
  logic [REQUEST_BITS-1:0]              entry_request [ENTRIES];
  logic [ENTRIES-1:0]                   entry_late;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     slot_count_q;
  logic [SLOTS-1:0]                     nonempty_q;
  logic [SLOTS-1:0]                     single_q;
  logic [SLOTS-1:0]                     early_head_q;
  logic [SLOTS-1:0]                     late_held_q;
  logic [COUNT_BITS-1:0]                occupancy_q;

  logic [SLOTS-1:0]                     slot_up;
  logic [SLOTS-1:0]                     slot_down;
  logic [ENTRIES-1:0]                   free_entry_q;
  logic                                 free_any_q;
  logic [ENTRIES-1:0]                   freed_entry_q;
  logic [ENTRIES-1:0]                   write_entry;
  logic [ENTRIES-1:0]                   free_after;

  logic                                 release_valid_q;
  logic [SLOT_BITS-1:0]                 release_slot_q;
  logic [SLOTS-1:0]                     release_onehot;
  logic [ENTRIES-1:0]                   release_head_q;
  logic [SLOTS-1:0]                     upper_mask_q;
  logic [SLOTS-1:0]                     choosable;
  logic [SLOTS-1:0]                     pick_upper;
  logic [SLOTS-1:0]                     pick_any;
  logic [SLOTS-1:0]                     pick;
  logic [SLOTS-1:0]                     above_upper;
  logic [SLOTS-1:0]                     above_any;
  logic [SLOTS-1:0]                     above_pick;
  logic [SLOT_BITS-1:0]                 pick_slot;
  logic                                 stage_free;
  logic [ENTRIES-1:0]                   same_slot;
  logic [ENTRIES-1:0]                   head_hit;
  logic [ENTRIES-1:0]                   picked_head;
  logic [ENTRIES-1:0]                   leaving;
  logic                                 insert_head;
  logic                                 second_early;
  logic                                 other_late;

  assign query_count = slot_count_q[query_slot];

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------
  // The free entry is chosen a cycle ahead among entries that were already
  // free. The entry released at the last edge stands in when there is none,
  // which happens only when the last free entry was written at that edge.
  assign write_entry = {ENTRIES{insert}} & (free_any_q ? free_entry_q : freed_entry_q);
  assign free_after  = ~entry_valid_q & ~write_entry;
  assign leaving     = {ENTRIES{release_take}} & head_hit;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      free_entry_q  <= '0;
      free_any_q    <= 1'b0;
      freed_entry_q <= '0;
    end else begin
      free_entry_q  <= free_after & ~entries_below(free_after);
      free_any_q    <= free_after != '0;
      freed_entry_q <= leaving;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Each entry keeps its rank among the held requests of its slot, and a head
  // flag for rank 0. A late entry saw its slot busy and waits for the busy
  // bit to fall. An early entry was transferred before the slot's claim and
  // may leave while the bit is set.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                    entry_clock;
    logic [REQUEST_BITS-1:0] request_q;
    logic                    late_q;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      request_q <= insert_request;
      late_q    <= insert_late;
    end

    assign entry_request[i] = request_q;
    assign entry_late[i]    = late_q;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~leaving) | write_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_entry[i]) begin
        entry_rank_q[i] <= insert_rank;
        entry_head_q[i] <= insert_rank == '0;
      end else if (release_take && same_slot[i]) begin
        entry_rank_q[i] <= entry_rank_q[i] - 1'b1;
        entry_head_q[i] <= entry_rank_q[i] == RANK_BITS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------
  // Round robin over slots whose requests may go. The slot in the release
  // stage is left out for one cycle, since its next head is only known once
  // the current one has left.
  //
  // A late head waits on the busy mask, the busy bits one cycle late, so
  // that the bits have a cycle to cross the die. It leaves a cycle later for
  // it, and never early, because no slot holds a late request at the edge
  // where its bit rises.
  assign release_onehot = {SLOTS{release_valid_q}} & (SLOTS'(1) << release_slot_q);

  assign choosable   = nonempty_q & (~busy_mask | early_head_q) & ~release_onehot;
  assign above_upper = set_below(choosable & upper_mask_q);
  assign above_any   = set_below(choosable);
  assign pick_upper  = choosable & upper_mask_q & ~above_upper;
  assign pick_any    = choosable & ~above_any;
  assign pick        = pick_upper != '0 ? pick_upper : pick_any;
  assign above_pick  = pick_upper != '0 ? above_upper : above_any;
  assign stage_free  = !release_valid_q || release_take;

  // encode the chosen slot
  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_slot = pick_slot | ({SLOT_BITS{pick[s]}} & SLOT_BITS'(s));
    end
  end

  // The head entry of the chosen slot is found here and kept with the slot,
  // so that the release select starts from a register. The head cannot
  // change at the edge: the chosen slot is not the one that releases, and a
  // request written into it is not its head, since the slot is not empty.
  // Nor can it change while the slot waits in the stage, for lack of a
  // release.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      picked_head[i] = entry_valid_q[i] && entry_head_q[i]
                    && entry_request[i][SLOT_MSB -: SLOT_BITS] == pick_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      release_valid_q <= 1'b0;
      release_slot_q  <= '0;
      release_head_q  <= '0;
      upper_mask_q    <= '0;
    end else if (stage_free) begin
      release_valid_q <= choosable != '0;
      release_head_q  <= picked_head;
      if (choosable != '0) begin
        release_slot_q <= pick_slot;
        upper_mask_q   <= above_pick;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release stage
  // ---------------------------------------------------------------------------
  // The head's request is given whether or not it is taken, so that the
  // bank's ready does not reach the entries' select. The stall's output
  // register loads it only when it is taken.
  always_comb begin
    release_request = '0;
    second_early    = 1'b0;
    other_late      = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      same_slot[i]    = entry_valid_q[i] && entry_request[i][SLOT_MSB -: SLOT_BITS] == release_slot_q;
      head_hit[i]     = release_head_q[i];
      release_request = release_request | ({REQUEST_BITS{head_hit[i]}} & entry_request[i]);
      second_early    = second_early || (same_slot[i] && entry_rank_q[i] == RANK_BITS'(1) && !entry_late[i]);
      other_late      = other_late || (same_slot[i] && !entry_head_q[i] && entry_late[i]);
    end
  end

  assign release_valid = release_valid_q;
  assign release_slot  = release_slot_q;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  // nonempty and single (a count of one) are kept as flags, so that the slot
  // choice does not wait for the counters. When a head leaves, the early head
  // and late flags of its slot come from the rank 1 entry and the other late
  // entries.
  assign insert_head = insert && insert_rank == '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_up[s]   = insert && insert_onehot[s];
      slot_down[s] = release_take && release_onehot[s];
    end
  end

  // per-slot counts and flags
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slot_count_q <= '0;
      nonempty_q   <= '0;
      single_q     <= '0;
      early_head_q <= '0;
      late_held_q  <= '0;
      occupancy_q  <= '0;
    end else begin
      occupancy_q <= occupancy_q + COUNT_BITS'(insert) - COUNT_BITS'(release_take);
      for (int s = 0; s < SLOTS; s++) begin
        slot_count_q[s] <= slot_count_q[s] + COUNT_BITS'(slot_up[s]) - COUNT_BITS'(slot_down[s]);
        nonempty_q[s]   <= slot_up[s] || (nonempty_q[s] && !(single_q[s] && slot_down[s]));
        single_q[s]     <= (slot_up[s] && !slot_down[s] && !nonempty_q[s])
                        || (single_q[s] && slot_up[s] == slot_down[s])
                        || (slot_down[s] && !slot_up[s] && slot_count_q[s] == COUNT_BITS'(2));
        late_held_q[s]  <= (slot_up[s] && insert_late) || (late_held_q[s] && !(slot_down[s] && !other_late));
        if (slot_up[s] && insert_head) begin
          early_head_q[s] <= !insert_late;
        end else if (slot_down[s]) begin
          early_head_q[s] <= second_early;
        end
      end
    end
  end

  assign nonempty   = nonempty_q;
  assign early_head = early_head_q;
  assign late_held  = late_held_q;
  assign occupancy  = occupancy_q;

endmodule
