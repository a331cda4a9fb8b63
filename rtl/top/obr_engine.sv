// ============================================================================
// obr_engine.sv
// Order-book rebuild engine top level
// ============================================================================

module obr_engine
  import obr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]   scan_out,

  input  logic                    snap_valid,
  output logic                    snap_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*REC_BITS-1:0]   snap_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic                    upd_write,
  input  logic [ADDR_BITS-1:0]    upd_addr,
  input  logic [WORD_BITS-1:0]    upd_wdata,
  output logic                    upd_rvalid,
  output logic [ADDR_BITS-1:0]    upd_raddr,
  output logic [WORD_BITS-1:0]    upd_rdata,

  output logic [SLOTS-1:0]        busy_mask,

  input  logic                    cons_valid,
  input  logic [ADDR_BITS-1:0]    cons_addr,
  output logic                    cons_rvalid,
  output logic [WORD_BITS-1:0]    cons_rdata
);

  localparam int LANE_SCAN_LSB = TOP_CHAINS;
  localparam int BANK_SCAN_LSB = TOP_CHAINS + LANES * LANE_CHAINS;
  localparam int RESET_COPIES  = 10;

  // Reset and control
  logic [RESET_COPIES-1:0]             reset_n;
  logic                                core_open;
  logic                                snap_enable;
  logic                                upd_enable;

  // Decoder, busy bits and stall
  logic [SLOTS-1:0]                    busy;
  logic [SLOTS-1:0]                    busy_next;
  logic [SLOTS-1:0]                    slot_queued;
  logic [SLOTS-1:0]                    slot_late;
  logic                                port_take;
  logic                                port_busy;
  logic                                claim_valid;
  logic [SLOT_BITS-1:0]                claim_slot;
  logic [2:0]                          books_done;
  logic [2:0]                          records_accepted;
  logic                                orphan_seen;
  logic                                open_limit_seen;
  logic                                restart_seen;
  logic                                held_seen;
  logic                                hold_full_seen;

  // Register crossing
  logic                                access_request;
  logic                                access_write;
  logic [7:0]                          access_addr;
  logic [31:0]                         access_wdata;
  logic                                access_done;
  logic [31:0]                         access_rdata;

  // Lane records
  logic [LANES-1:0]                    rec_valid;
  logic [LANES*LANE_REC_BITS-1:0]      rec_data;
  logic [LANES-1:0]                    rec_ready;
  logic [LANES-1:0]                    book_freed;
  logic [LANES-1:0]                    err_depth;
  logic [LANES-1:0]                    err_range;

  // Lane writes to the bank
  logic [LANES-1:0]                    lane_wr_valid;
  logic [LANES-1:0]                    lane_wr_ready;
  logic [LANES*LANE_WR_BITS-1:0]       lane_wr_data;
  logic [LANES*BANK_BITS-1:0]          lane_wr_bank;
  logic [LANES-1:0]                    lane_wr_last;
  logic [LANES-1:0]                    done_valid;
  logic [LANES*SLOT_BITS-1:0]          done_slot;

  // Bank updater and consumer ports
  logic                                upd_req_valid;
  logic                                upd_req_ready;
  logic                                upd_req_write;
  logic [ADDR_BITS-1:0]                upd_req_addr;
  logic [WORD_BITS-1:0]                upd_req_wdata;
  logic                                upd_done;
  logic                                upd_rsp_valid;
  logic [ADDR_BITS-1:0]                upd_rsp_addr;
  logic [WORD_BITS-1:0]                upd_rsp_data;
  logic                                cons_req_valid;
  logic [ADDR_BITS-1:0]                cons_req_addr;
  logic                                cons_rsp_valid;
  logic [WORD_BITS-1:0]                cons_rsp_data;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  reset_sequencer #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reset_n    (reset_n),
    .core_open  (core_open)
  );

  // ---------------------------------------------------------------------------
  // Ingress decoder and busy bits
  // ---------------------------------------------------------------------------
  ingress_decoder u_decoder (
    .core_clk         (core_clk),
    .reset_n          (reset_n[0]),
    .scan_en          (scan_en),
    .snap_enable      (snap_enable),
    .snap_valid       (snap_valid),
    .snap_ready       (snap_ready),
    .snap_data        (snap_data),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .book_freed       (book_freed),
    .busy             (busy),
    .busy_next        (busy_next),
    .slot_queued      (slot_queued),
    .slot_late        (slot_late),
    .port_take        (port_take),
    .upd_slot         (upd_addr[ADDR_BITS-1 -: SLOT_BITS]),
    .port_busy        (port_busy),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .orphan_seen      (orphan_seen),
    .open_limit_seen  (open_limit_seen),
    .restart_seen     (restart_seen),
    .records_accepted (records_accepted)
  );

  busy_tracker u_busy (
    .core_clk    (core_clk),
    .reset_n     (reset_n[1]),
    .claim_valid (claim_valid),
    .claim_slot  (claim_slot),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .busy        (busy),
    .busy_next   (busy_next),
    .busy_mask   (busy_mask),
    .books_done  (books_done)
  );

  // ---------------------------------------------------------------------------
  // Updater port and per-key stall
  // ---------------------------------------------------------------------------
  update_stall u_stall (
    .core_clk       (core_clk),
    .reset_n        (reset_n[2]),
    .scan_en        (scan_en),
    .upd_enable     (upd_enable),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_write      (upd_write),
    .upd_addr       (upd_addr),
    .upd_wdata      (upd_wdata),
    .upd_rvalid     (upd_rvalid),
    .upd_raddr      (upd_raddr),
    .upd_rdata      (upd_rdata),
    .port_busy      (port_busy),
    .busy_mask      (busy_mask),
    .slot_queued    (slot_queued),
    .slot_late      (slot_late),
    .port_take      (port_take),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_write  (upd_req_write),
    .upd_req_addr   (upd_req_addr),
    .upd_req_wdata  (upd_req_wdata),
    .upd_done       (upd_done),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_addr   (upd_rsp_addr),
    .upd_rsp_data   (upd_rsp_data),
    .held_seen      (held_seen),
    .hold_full_seen (hold_full_seen)
  );

  // ---------------------------------------------------------------------------
  // Consumer port
  // ---------------------------------------------------------------------------
  consumer_port u_consumer (
    .core_clk       (core_clk),
    .reset_n        (reset_n[3]),
    .scan_en        (scan_en),
    .core_open      (core_open),
    .cons_valid     (cons_valid),
    .cons_addr      (cons_addr),
    .cons_rvalid    (cons_rvalid),
    .cons_rdata     (cons_rdata),
    .cons_req_valid (cons_req_valid),
    .cons_req_addr  (cons_req_addr),
    .cons_rsp_valid (cons_rsp_valid),
    .cons_rsp_data  (cons_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  register_file u_registers (
    .core_clk         (core_clk),
    .reset_n          (reset_n[4]),
    .scan_en          (scan_en),
    .core_open        (core_open),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .snap_enable      (snap_enable),
    .upd_enable       (upd_enable),
    .busy             (busy),
    .err_depth        (err_depth),
    .err_range        (err_range),
    .orphan_seen      (orphan_seen),
    .open_limit_seen  (open_limit_seen),
    .restart_seen     (restart_seen),
    .hold_full_seen   (hold_full_seen),
    .held_seen        (held_seen),
    .books_done       (books_done),
    .records_accepted (records_accepted)
  );

  // ---------------------------------------------------------------------------
  // Sort lanes
  // ---------------------------------------------------------------------------
  sort_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (reset_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_SCAN_LSB + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_LSB + 0*LANE_CHAINS +: LANE_CHAINS]),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_data   (rec_data[0*LANE_REC_BITS +: LANE_REC_BITS]),
    .book_freed (book_freed[0]),
    .err_depth  (err_depth[0]),
    .err_range  (err_range[0]),
    .wr_valid   (lane_wr_valid[0]),
    .wr_ready   (lane_wr_ready[0]),
    .wr_data    (lane_wr_data[0*LANE_WR_BITS +: LANE_WR_BITS]),
    .wr_bank    (lane_wr_bank[0*BANK_BITS +: BANK_BITS]),
    .wr_last    (lane_wr_last[0])
  );

  sort_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (reset_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_SCAN_LSB + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_LSB + 1*LANE_CHAINS +: LANE_CHAINS]),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_data   (rec_data[1*LANE_REC_BITS +: LANE_REC_BITS]),
    .book_freed (book_freed[1]),
    .err_depth  (err_depth[1]),
    .err_range  (err_range[1]),
    .wr_valid   (lane_wr_valid[1]),
    .wr_ready   (lane_wr_ready[1]),
    .wr_data    (lane_wr_data[1*LANE_WR_BITS +: LANE_WR_BITS]),
    .wr_bank    (lane_wr_bank[1*BANK_BITS +: BANK_BITS]),
    .wr_last    (lane_wr_last[1])
  );

  sort_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (reset_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_SCAN_LSB + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_LSB + 2*LANE_CHAINS +: LANE_CHAINS]),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_data   (rec_data[2*LANE_REC_BITS +: LANE_REC_BITS]),
    .book_freed (book_freed[2]),
    .err_depth  (err_depth[2]),
    .err_range  (err_range[2]),
    .wr_valid   (lane_wr_valid[2]),
    .wr_ready   (lane_wr_ready[2]),
    .wr_data    (lane_wr_data[2*LANE_WR_BITS +: LANE_WR_BITS]),
    .wr_bank    (lane_wr_bank[2*BANK_BITS +: BANK_BITS]),
    .wr_last    (lane_wr_last[2])
  );

  sort_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (reset_n[8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_SCAN_LSB + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_LSB + 3*LANE_CHAINS +: LANE_CHAINS]),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_data   (rec_data[3*LANE_REC_BITS +: LANE_REC_BITS]),
    .book_freed (book_freed[3]),
    .err_depth  (err_depth[3]),
    .err_range  (err_range[3]),
    .wr_valid   (lane_wr_valid[3]),
    .wr_ready   (lane_wr_ready[3]),
    .wr_data    (lane_wr_data[3*LANE_WR_BITS +: LANE_WR_BITS]),
    .wr_bank    (lane_wr_bank[3*BANK_BITS +: BANK_BITS]),
    .wr_last    (lane_wr_last[3])
  );

  // ---------------------------------------------------------------------------
  // Level bank
  // ---------------------------------------------------------------------------
  level_bank u_bank (
    .core_clk       (core_clk),
    .core_rst_n     (reset_n[9]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_SCAN_LSB +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_SCAN_LSB +: BANK_CHAINS]),
    .lane_wr_valid  (lane_wr_valid),
    .lane_wr_ready  (lane_wr_ready),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_bank   (lane_wr_bank),
    .lane_wr_last   (lane_wr_last),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_write  (upd_req_write),
    .upd_req_addr   (upd_req_addr),
    .upd_req_wdata  (upd_req_wdata),
    .upd_done       (upd_done),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_addr   (upd_rsp_addr),
    .upd_rsp_data   (upd_rsp_data),
    .cons_req_valid (cons_req_valid),
    .cons_req_addr  (cons_req_addr),
    .cons_rsp_valid (cons_rsp_valid),
    .cons_rsp_data  (cons_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // Tied low here and stitched by the flow after placement.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
