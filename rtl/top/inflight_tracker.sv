// ============================================================================
// inflight_tracker.sv
// Slots of updater requests on their way to the banks
// ============================================================================

module inflight_tracker
  import obr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,

  input  logic                  push,
  input  logic [SLOT_BITS-1:0]  push_slot,
  input  logic                  pop,

  output logic                  room,
  output logic [SLOTS-1:0]      pending
);

  // Eight covers the bank's five-entry queue, the ports on both sides and the
  // done pulse's return, so that the limit does not slow a steady stream.
  localparam int ENTRIES    = 8;
  localparam int INDEX_BITS = 3;

  logic [ENTRIES-1:0]                  entry_valid_q;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot_q;
  logic [INDEX_BITS-1:0]               write_index_q;
  logic [INDEX_BITS-1:0]               read_index_q;
  logic [INDEX_BITS:0]                 count_q;
  logic [INDEX_BITS:0]                 count_next;
  logic                                room_q;
  logic                                retire;
  logic [ENTRIES-1:0]                  valid_next;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]   slot_next;

  // ---------------------------------------------------------------------------
  // Queue in request order
  // ---------------------------------------------------------------------------
  // The bank reports requests done in the order it takes them.
  assign retire = pop && entry_valid_q[read_index_q];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      valid_next[k] = (entry_valid_q[k] && !(retire && read_index_q == INDEX_BITS'(k)))
                   || (push && write_index_q == INDEX_BITS'(k));
      slot_next[k]  = (push && write_index_q == INDEX_BITS'(k)) ? push_slot : entry_slot_q[k];
    end
  end

  // slots with an entry
  always_comb begin
    pending = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      pending = pending | ({SLOTS{entry_valid_q[k]}} & (SLOTS'(1) << entry_slot_q[k]));
    end
  end

  assign count_next = count_q + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(retire);

  // Room is registered and leaves a place for the push that the port flop may
  // make in the next cycle.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      room_q        <= 1'b0;
    end else begin
      entry_valid_q <= valid_next;
      write_index_q <= write_index_q + INDEX_BITS'(push);
      read_index_q  <= read_index_q + INDEX_BITS'(retire);
      count_q       <= count_next;
      room_q        <= count_next < (INDEX_BITS + 1)'(ENTRIES - 1);
    end
  end

  always_ff @(posedge core_clk) begin
    entry_slot_q <= slot_next;
  end

  assign room = room_q;

endmodule
