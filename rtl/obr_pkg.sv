// ============================================================================
// obr_pkg.sv
// Sizes, record fields and level address map
// ============================================================================

package obr_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int DEPTH          = 32;            // 32 to 64 in steps of 4, fixed at the first synthesis
  localparam int SORTERS        = 4;
  localparam int SORTER_ENTRIES = DEPTH / SORTERS;
  localparam int LANES          = 4;
  localparam int BANKS          = 16;
  localparam int SLOTS          = 32;

  localparam int KEY_BITS       = 20;
  localparam int TAG_BITS       = 6;
  localparam int WORD_BITS      = 64;
  localparam int ROW_BITS       = 8;
  localparam int BANK_BITS      = 4;
  localparam int SLOT_BITS      = 5;
  localparam int LEVEL_BITS     = 6;
  localparam int ADDR_BITS      = 12;            // {slot, side, level}
  localparam int LANE_WR_BITS   = ROW_BITS + WORD_BITS;

  // ----------------------------------------------------------------------------
  // Scan chains at each level
  // ----------------------------------------------------------------------------
  localparam int LANE_CHAINS    = 8;
  localparam int BANK_CHAINS    = 10;
  localparam int TOP_CHAINS     = 11;
  localparam int ALL_CHAINS     = TOP_CHAINS + LANES * LANE_CHAINS + BANK_CHAINS;

  // ----------------------------------------------------------------------------
  // Snapshot record, 128 bits, record i at snap_data[128*i +: 128]
  // ----------------------------------------------------------------------------
  localparam int REC_BITS       = 128;
  localparam int REC_VALID      = 127;
  localparam int REC_HEADER     = 126;
  localparam int REC_EMPTY      = 125;
  localparam int REC_SLOT_MSB   = 124;
  localparam int REC_SLOT_LSB   = 120;
  localparam int REC_SIDE       = 119;
  localparam int REC_END        = 118;
  localparam int REC_PRICE_MSB  = 95;
  localparam int REC_PRICE_LSB  = 64;
  localparam int REC_QTY_MSB    = 63;
  localparam int REC_QTY_LSB    = 32;
  localparam int REC_COUNT_MSB  = 11;
  localparam int REC_COUNT_LSB  = 0;

  // ----------------------------------------------------------------------------
  // Record as the decoder passes it to a lane, 86 bits
  // {kind[1:0], slot[4:0], side, end, empty, price[31:0], quantity[31:0], count[11:0]}
  // ----------------------------------------------------------------------------
  localparam int LANE_REC_BITS  = 86;
  localparam logic [1:0] KIND_LEVEL  = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ABORT  = 2'd2;

  // ----------------------------------------------------------------------------
  // Level word {offset[19:0], quantity[31:0], count[11:0]}; all zeros is empty
  // ----------------------------------------------------------------------------
  localparam int WORD_OFFSET_LSB = 44;
  localparam int WORD_QTY_LSB    = 12;

  // ----------------------------------------------------------------------------
  // Level address map
  // ----------------------------------------------------------------------------
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [SLOT_BITS-1:0]  slot,
                                                   input logic                  side,
                                                   input logic [LEVEL_BITS-1:0] level);
    return level[3:0] + {slot[2:0], side};
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [SLOT_BITS-1:0]  slot,
                                                 input logic                  side,
                                                 input logic [LEVEL_BITS-1:0] level);
    return {slot, side, level[5:4]};
  endfunction

endpackage
