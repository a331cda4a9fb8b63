// ============================================================================
// busy_tracker.sv
// Busy bit of each slot and the busy mask
// ============================================================================

module busy_tracker
  import obr_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         reset_n,

  input  logic                         claim_valid,
  input  logic [SLOT_BITS-1:0]         claim_slot,
  input  logic [SLOTS-1:0]             slot_late,

  input  logic [LANES-1:0]             done_valid,
  input  logic [LANES*SLOT_BITS-1:0]   done_slot,

  output logic [SLOTS-1:0]             busy,
  output logic [SLOTS-1:0]             busy_mask,
  output logic                         busy_full,
  output logic [2:0]                   books_done
);

  localparam int BUSY_LIMIT = 8;

  logic [LANES-1:0]                    done_valid_q;
  logic [LANES-1:0][SLOT_BITS-1:0]     done_slot_q;
  logic [SLOTS-1:0]                    busy_set;
  logic [SLOTS-1:0]                    busy_clear;
  logic [SLOTS-1:0]                    busy_q;
  logic [SLOTS-1:0]                    busy_mask_q;
  logic [2:0]                          done_count;
  logic [2:0]                          done_count_q;
  logic [5:0]                          books_counted;
  logic                                busy_full_q;

  // ---------------------------------------------------------------------------
  // Done reports from the bank
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    done_slot_q <= done_slot;
  end

  // ---------------------------------------------------------------------------
  // Busy bits
  // ---------------------------------------------------------------------------
  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    done_count = '0;
    busy_set[claim_slot] = claim_valid;
    for (int l = 0; l < LANES; l++) begin
      busy_clear = busy_clear | ({SLOTS{done_valid_q[l]}} & (SLOTS'(1) << done_slot_q[l]));
      done_count = done_count + 3'(done_valid_q[l]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy_q       <= '0;
      busy_mask_q  <= '0;
      done_count_q <= '0;
    end else begin
      busy_q       <= (busy_q & ~busy_clear) | busy_set;
      busy_mask_q  <= busy_q;
      done_count_q <= done_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Busy book limit
  // ---------------------------------------------------------------------------
  // A slot counts while it is busy or holds late requests, which bounds the
  // late requests in the hold buffer. A falling bit still counts at its edge,
  // because the stall register can take a late request of the slot there. The
  // claim, which comes late in the cycle, is added only at the last gate.
  always_comb begin
    books_counted = '0;
    for (int s = 0; s < SLOTS; s++) begin
      books_counted = books_counted + 6'(busy_q[s] || slot_late[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy_full_q <= 1'b0;
    end else begin
      busy_full_q <= books_counted >= 6'(BUSY_LIMIT)
                  || (claim_valid && books_counted == 6'(BUSY_LIMIT - 1));
    end
  end

  assign busy       = busy_q;
  assign busy_mask  = busy_mask_q;
  assign busy_full  = busy_full_q;
  assign books_done = done_count_q;

endmodule
