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

  input  logic [LANES-1:0]             done_valid,
  input  logic [LANES*SLOT_BITS-1:0]   done_slot,

  output logic [SLOTS-1:0]             busy,
  output logic [SLOTS-1:0]             busy_next,
  output logic [SLOTS-1:0]             busy_mask,
  output logic [2:0]                   books_done
);

  logic [LANES-1:0]                    done_valid_q;
  logic [LANES-1:0][SLOT_BITS-1:0]     done_slot_q;
  logic [SLOTS-1:0]                    busy_set;
  logic [SLOTS-1:0]                    busy_clear;
  logic [SLOTS-1:0]                    busy_q;
  logic [SLOTS-1:0]                    busy_mask_q;
  logic [2:0]                          done_count;
  logic [2:0]                          done_count_q;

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

  assign busy_next = (busy_q & ~busy_clear) | busy_set;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy_q       <= '0;
      busy_mask_q  <= '0;
      done_count_q <= '0;
    end else begin
      busy_q       <= busy_next;
      busy_mask_q  <= busy_q;
      done_count_q <= done_count;
    end
  end

  assign busy       = busy_q;
  assign busy_mask  = busy_mask_q;
  assign books_done = done_count_q;

endmodule
