// ============================================================================
// obr_tb.sv
// Self-checking top-level testbench of obr_engine
// ============================================================================

`timescale 1ns/1ps

module obr_tb;

  import obr_pkg::*;
  import obr_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] REG_CONTROL    = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_BUSY       = 8'h02;
  localparam logic [7:0] REG_BOOKS_DONE = 8'h03;
  localparam logic [7:0] REG_RECORDS    = 8'h04;
  localparam logic [7:0] REG_UPD_HELD   = 8'h05;
  localparam logic [7:0] REG_INFO       = 8'h06;

  localparam logic [31:0] ST_DEPTH      = 32'h01;
  localparam logic [31:0] ST_RANGE      = 32'h02;
  localparam logic [31:0] ST_ORPHAN     = 32'h04;
  localparam logic [31:0] ST_OPEN_LIMIT = 32'h08;
  localparam logic [31:0] ST_RESTART    = 32'h10;
  localparam logic [31:0] ST_HOLD_FULL  = 32'h20;
  localparam logic [31:0] ST_RESERVED   = 32'h80;

  localparam real    REG_PERIOD_NS = 10.0;
  localparam int     RESET_GRACE   = 4;
  localparam int     CONS_LATENCY  = 7;

  // The header's beat enters an idle decoder, which claims the header at the
  // next edge, and busy_mask is sampled high two edges after the claim. A
  // claim held back by requests already on their way would add at most 9
  // edges, the time a request takes to reach its bank on an idle engine. The
  // bound is twice the sum.
  localparam int     CLAIM_BOUND   = 24;

  // snap_ready stays low while a header waits for a lane, and a lane frees
  // within one book's time of 2 x (DEPTH + 4) edges (Specification, Section
  // 2.4). The bound is twice that.
  localparam int     SNAP_BOUND    = 4 * (DEPTH + 4);
  localparam int     STREAM_SLOT   = 13;
  localparam int     BUSY_LIMIT    = 8;

  // Two pairs of lanes that stay in step rebuild about 2.75 levels per cycle
  // (Design Review, R5). The lockstep run must beat that rate, which shows
  // that the resume hold parts the lanes.
  localparam real    LOCKSTEP_RATE = 2.75;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  real                              core_period_ns;
  logic                             core_clk;
  logic                             reg_clk;
  logic                             core_rst_n;
  logic                             reg_rst_n;

  logic                             scan_en;
  logic [ALL_CHAINS-1:0]            scan_in;
  logic [ALL_CHAINS-1:0]            scan_out;

  logic                             snap_valid;
  logic                             snap_ready;
  logic [4*REC_BITS-1:0]            snap_data;

  logic                             reg_req;
  logic                             reg_ack;
  logic                             reg_write;
  logic [7:0]                       reg_addr;
  logic [31:0]                      reg_wdata;
  logic [31:0]                      reg_rdata;

  logic                             upd_valid;
  logic                             upd_ready;
  logic                             upd_write;
  logic [ADDR_BITS-1:0]             upd_addr;
  logic [WORD_BITS-1:0]             upd_wdata;
  logic                             upd_rvalid;
  logic [ADDR_BITS-1:0]             upd_raddr;
  logic [WORD_BITS-1:0]             upd_rdata;

  logic [SLOTS-1:0]                 busy_mask;

  logic                             cons_valid;
  logic [ADDR_BITS-1:0]             cons_addr;
  logic                             cons_rvalid;
  logic [WORD_BITS-1:0]             cons_rdata;

  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts out of phase with core_clk, as the two are asynchronous
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  obr_engine dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .snap_valid  (snap_valid),
    .snap_ready  (snap_ready),
    .snap_data   (snap_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_write   (upd_write),
    .upd_addr    (upd_addr),
    .upd_wdata   (upd_wdata),
    .upd_rvalid  (upd_rvalid),
    .upd_raddr   (upd_raddr),
    .upd_rdata   (upd_rdata),
    .busy_mask   (busy_mask),
    .cons_valid  (cons_valid),
    .cons_addr   (cons_addr),
    .cons_rvalid (cons_rvalid),
    .cons_rdata  (cons_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string         test_name;
  int            seed;
  obr_random     rng;
  obr_scoreboard board;
  longint        cycle;
  longint        watchdog_cycles;
  bit            checking;

  // Core reset tracking. X is the first edge that samples core_rst_n low, and
  // R is the first that samples it high again.
  bit            in_core_reset;
  longint        reset_low_edge;
  longint        reset_high_edge;
  realtime       core_exit_time;
  obr_book       lost_books[$];
  int            books_at_exit;
  logic [ADDR_BITS-1:0] exit_reads[$];

  // monitor figures
  logic [SLOTS-1:0] busy_previous;
  longint        busy_rise_at[SLOTS];
  longint        busy_fall_at[SLOTS];
  longint        header_at[SLOTS];
  longint        first_beat_edge;
  longint        last_fall_edge;
  int            records_accepted;
  int            beats_accepted;
  int            upd_transfers;
  longint        upd_sent_edge[int];
  longint        upd_return_edge[int];
  int            snap_transfers;
  longint        first_snap_after_reset;
  longint        first_upd_after_reset;
  int            responses_while_held;
  int            upd_stalled_cycles;
  int            consumer_collisions;
  longint        last_write_edge[ALL_WORDS];
  int            probe_transfers;
  int            upd_withdrawn;
  longint        last_release_edge;
  longint        probe_full_edge;
  bit            probe_on;
  int            snap_wait;
  int            snap_wait_longest;
  bit            ready_limit_on;
  int            busy_peak;
  int            busy_over_edges;
  int            ready_low_edges;

  // host replay buffer
  obr_item       host_items[$];
  obr_item       stream_item[8];
  int            stream_cursor[8];
  int            host_open_limit;
  bit            host_groups;
  bit            host_hold_open;
  int            host_gap_percent;
  int            host_idle_percent;
  int            host_double_percent;
  bit            beat_pending;
  obr_book       beat_owner[4];
  logic [SLOTS-1:0] host_slots;

  // updater
  typedef struct {
    bit                   write;
    logic [ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0] data;
    bit                   obey;
    bit                   racing;
    bit                   release_host;
  } upd_request_t;

  upd_request_t  upd_script[$];
  upd_request_t  upd_current;
  bit            upd_pending;
  int            upd_random_percent;
  logic [SLOTS-1:0] upd_random_slots;
  int            upd_focus_bank;
  bit            race_headers;
  logic [SLOTS-1:0] race_slots;
  int            race_tail[SLOTS];
  longint        race_start[SLOTS];
  int            race_budget[SLOTS];
  int            stream_slot;
  int            stream_gap_low;
  int            stream_gap_high;
  longint        stream_next;
  int            stream_sent;
  logic [SLOTS-1:0] burst_armed;
  longint        burst_from[SLOTS];
  int            burst_left[SLOTS];
  longint        racing_edges[SLOTS][$];
  longint        upd_offer_edge;
  longint        upd_wait;
  logic [ADDR_BITS-1:0] fence_address[int];

  // consumer
  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               not_before;
  } cons_request_t;

  typedef struct {
    longint               sample;
    longint               due;
    logic [ADDR_BITS-1:0] address;
    bit                   check_data;
    bit                   optional;
  } cons_expect_t;

  cons_request_t cons_script[$];
  cons_expect_t  cons_expect[$];
  int            cons_random_percent;
  logic [SLOTS-1:0] cons_random_slots;
  int            cons_poll_bank;
  int            cons_last_bank;
  int            cons_run;
  int            cons_longest_run;
  bit            capture_on;
  logic [WORD_BITS-1:0] captured[int];
  bit            sample_record;
  logic [WORD_BITS-1:0] sampled_words[longint];

  typedef struct {
    longint               offset;
    logic [ADDR_BITS-1:0] address;
  } timed_read_t;

  // register port
  realtime       reg_ack_time;
  logic [31:0]   background_data;
  bit            background_done;
  bit            reg_req_previous;
  bit            reg_ack_previous;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(string message);
    board.error(cycle, message);
  endfunction

  function automatic void report_case(string name, int errors_before);
    if (board.errors == errors_before) begin
      $display("CASE %s: pass", name);
    end else begin
      $display("CASE %s: FAIL (%0d errors)", name, board.errors - errors_before);
    end
  endfunction

  function automatic string edge_list(longint edges[$]);
    string text;
    text = "";
    foreach (edges[index]) begin
      text = {text, $sformatf(" %0d", edges[index])};
    end
    return text;
  endfunction

  function automatic logic [31:0] random_quantity();
    logic [31:0] quantity;
    quantity = rng.next();
    if (quantity == 0) begin
      quantity = 32'd1;
    end
    return quantity;
  endfunction

  function automatic logic [11:0] random_count();
    return 12'(rng.range(1, 4095));
  endfunction

  // Random book with offsets from -spread to spread and some repeated prices
  function automatic obr_book make_book(int slot, int bid_count, int ask_count, int spread);
    obr_book book;
    longint  offsets[$];
    longint  offset;
    int      counts[2];
    book = new(slot, 32'(rng.range(1 << 21, 1 << 30)));
    counts[0] = bid_count;
    counts[1] = ask_count;
    for (int side = 0; side < 2; side++) begin
      offsets.delete();
      for (int index = 0; index < counts[side]; index++) begin
        if (index > 0 && rng.chance(15)) begin
          offset = offsets[rng.range(0, offsets.size() - 1)];
        end else begin
          offset = rng.range(-spread, spread);
        end
        offsets.push_back(offset);
        book.add_offset(side, offset, random_quantity(), random_count());
      end
    end
    book.build();
    return book;
  endfunction

  function automatic obr_book full_book(int slot);
    return make_book(slot, DEPTH, DEPTH, 2000);
  endfunction

  function automatic obr_book near_full_book(int slot);
    return make_book(slot, DEPTH - rng.range(0, 4), DEPTH - rng.range(0, 4), 2000);
  endfunction

  function automatic void host_add_book(obr_book book);
    obr_item item;
    item = new();
    item.add_book(book);
    host_items.push_back(item);
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_in_bank(int bank, int slot, int side);
    int low;
    int level;
    low   = (bank - 2 * (slot % 8) - side + 32) % 16;
    level = low + 16 * rng.range(0, (DEPTH - 1 - low) / 16);
    return level_address(slot, side, level);
  endfunction

  function automatic int pick_slot(logic [SLOTS-1:0] slots);
    int choices[$];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        choices.push_back(slot);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[rng.range(0, choices.size() - 1)];
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    return {rng.next(), rng.next()} | 64'h1;
  endfunction

  function automatic int open_streams();
    int count;
    count = 0;
    foreach (stream_item[index]) begin
      count += int'(stream_item[index] != null);
    end
    return count;
  endfunction

  function automatic bit host_idle();
    return host_items.size() == 0 && open_streams() == 0 && !beat_pending;
  endfunction

  // ==========================================================================
  // Host replay buffer, four records a beat
  // ==========================================================================
  function automatic bit item_fits(obr_item item);
    foreach (stream_item[index]) begin
      if (stream_item[index] != null && (stream_item[index].slots & item.slots) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void host_open();
    int free;
    int chosen;
    if (host_hold_open || (host_groups && open_streams() != 0)) begin
      return;
    end
    while (open_streams() < host_open_limit && host_items.size() != 0) begin
      chosen = -1;
      foreach (host_items[index]) begin
        if (chosen < 0 && item_fits(host_items[index])) begin
          chosen = index;
        end
      end
      if (chosen < 0) begin
        break;
      end
      free = 0;
      while (stream_item[free] != null) begin
        free++;
      end
      stream_item[free]   = host_items[chosen];
      stream_cursor[free] = 0;
      host_items.delete(chosen);
      if (race_headers) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (stream_item[free].slots[slot]) begin
            race_slots[slot] = 1'b1;
            race_tail[slot]  = rng.range(0, 1);
            race_start[slot] = cycle;
            race_budget[slot] = rng.range(2, 4);
          end
        end
      end
    end
  endfunction

  task automatic host_drive();
    logic [4*REC_BITS-1:0] data;
    int                    position;
    int                    start;
    int                    stream;
    int                    take;
    host_slots = '0;
    foreach (host_items[index]) begin
      host_slots |= host_items[index].slots;
    end
    foreach (stream_item[index]) begin
      if (stream_item[index] != null) begin
        host_slots |= stream_item[index].slots;
      end
    end
    if (beat_pending) begin
      return;
    end
    host_open();
    if (open_streams() == 0 || (!host_groups && rng.chance(host_idle_percent))) begin
      snap_valid <= 1'b0;
      return;
    end

    // fill the beat
    data     = '0;
    position = 0;
    start    = host_groups ? 0 : rng.range(0, 7);
    for (int step = 0; step < 8 && position < 4; step++) begin
      stream = (start + step) % 8;
      if (stream_item[stream] == null) begin
        continue;
      end
      take = (!host_groups && rng.chance(host_double_percent)) ? 2 : 1;
      for (int count = 0; count < take && position < 4 && stream_item[stream] != null; count++) begin
        if (!host_groups && position < 3 && rng.chance(host_gap_percent)) begin
          beat_owner[position] = null;
          position++;
        end
        data[REC_BITS*position +: REC_BITS] = stream_item[stream].records[stream_cursor[stream]];
        beat_owner[position] = stream_item[stream].owners[stream_cursor[stream]];
        position++;
        stream_cursor[stream]++;
        if (stream_cursor[stream] == stream_item[stream].records.size()) begin
          stream_item[stream] = null;
        end
      end
    end
    for (int rest = position; rest < 4; rest++) begin
      beat_owner[rest] = null;
    end
    beat_pending = 1'b1;
    snap_valid  <= 1'b1;
    snap_data   <= data;
  endtask

  // Drop everything the host holds, as a host does on an engine reset
  task automatic host_abort();
    foreach (stream_item[index]) begin
      if (stream_item[index] != null) begin
        foreach (stream_item[index].owners[record]) begin
          if (stream_item[index].owners[record] != null) begin
            lost_books.push_back(stream_item[index].owners[record]);
          end
        end
      end
      stream_item[index] = null;
    end
    foreach (host_items[index]) begin
      foreach (host_items[index].owners[record]) begin
        if (host_items[index].owners[record] != null) begin
          lost_books.push_back(host_items[index].owners[record]);
        end
      end
    end
    host_items.delete();
    beat_pending = 1'b0;
    snap_valid  <= 1'b0;
  endtask

  // ==========================================================================
  // Updater, obeying busy_mask except in racing bursts
  // ==========================================================================
  function automatic upd_request_t random_request(int slot, bit focus);
    upd_request_t request;
    int           side;
    side                 = rng.range(0, 1);
    request.write        = rng.chance(50);
    request.data         = random_word();
    request.obey         = 1'b1;
    request.racing       = 1'b0;
    request.release_host = 1'b0;
    if (focus && upd_focus_bank >= 0) begin
      request.address = address_in_bank(upd_focus_bank, slot, side);
    end else begin
      request.address = level_address(slot, side, rng.range(0, DEPTH - 1));
    end
    return request;
  endfunction

  // busy_mask launched high at edge B is sampled at B + 1. A request driven
  // now is transferred at the next edge, and none may be after B + 2.
  function automatic bit race_closed(int slot);
    return busy_mask[slot] && busy_rise_at[slot] != NEVER && cycle > busy_rise_at[slot];
  endfunction

  task automatic updater_drive();
    upd_request_t     request;
    logic [SLOTS-1:0] eligible;
    logic [SLOTS-1:0] tail;
    int               slot;

    // a racing request that upd_ready holds past B + 2 is withdrawn
    if (upd_pending && upd_current.racing && race_closed(slot_of(upd_current.address))) begin
      upd_pending = 1'b0;
      upd_withdrawn++;
    end
    if (upd_pending) begin
      return;
    end

    // four racing reads from the edge after a header's beat, ending at B + 2
    for (int index = 0; index < SLOTS && !upd_pending; index++) begin
      if (burst_left[index] != 0 && cycle + 1 >= burst_from[index]) begin
        if (race_closed(index)) begin
          burst_left[index] = 0;
        end else begin
          request         = random_request(index, 1'b0);
          request.write   = 1'b0;
          request.data    = '0;
          request.address = level_address(index, rng.range(0, 1), rng.range(0, 3));
          request.obey    = 1'b0;
          request.racing  = 1'b1;
          upd_pending     = 1'b1;
          burst_left[index]--;
        end
      end
    end

    // steady stream to one slot, paused from B + 3 until its busy bit falls
    if (!upd_pending && stream_slot >= 0 && cycle + 1 >= stream_next
        && !race_closed(stream_slot)) begin
      request        = random_request(stream_slot, 1'b0);
      request.obey   = 1'b0;
      request.racing = 1'b1;
      upd_pending    = 1'b1;
      stream_next    = cycle + 1 + rng.range(stream_gap_low, stream_gap_high);
      stream_sent++;
    end

    // scripted requests
    if (!upd_pending && upd_script.size() != 0) begin
      slot = slot_of(upd_script[0].address);
      if (!upd_script[0].obey || (!busy_mask[slot] && board.pending_count(slot) < 2)) begin
        request = upd_script.pop_front();
        upd_pending = 1'b1;
      end
    end

    // racing bursts from the header until at most B + 2
    if (!upd_pending && race_slots != 0) begin
      eligible = '0;
      tail     = '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (race_slots[index]) begin
          if (busy_mask[index] && cycle - busy_rise_at[index] >= race_tail[index]) begin
            race_slots[index] = 1'b0;
          end else if (busy_fall_at[index] != NEVER && busy_fall_at[index] > race_start[index]) begin
            race_slots[index] = 1'b0;
          end else if (race_budget[index] == 0) begin
            race_slots[index] = 1'b0;
          end else begin
            eligible[index] = 1'b1;
            tail[index]     = busy_mask[index];
          end
        end
      end
      slot = pick_slot(tail != '0 ? tail : eligible);
      if (slot >= 0) begin
        request         = random_request(slot, 1'b0);
        request.address = level_address(slot, rng.range(0, 1), rng.range(0, 3));
        request.obey    = 1'b0;
        request.racing  = 1'b1;
        upd_pending     = 1'b1;
        race_budget[slot]--;
      end
    end

    // background traffic on settled books
    if (!upd_pending && upd_random_percent != 0 && rng.chance(upd_random_percent)) begin
      eligible = '0;
      for (int index = 0; index < SLOTS; index++) begin
        eligible[index] = upd_random_slots[index] && !busy_mask[index] && !host_slots[index]
                          && board.slot_settled(index);
      end
      slot = pick_slot(eligible);
      if (slot >= 0) begin
        request     = random_request(slot, rng.chance(50));
        upd_pending = 1'b1;
      end
    end

    if (upd_pending) begin
      upd_current    = request;
      upd_offer_edge = cycle + 1;
      upd_valid     <= 1'b1;
      upd_write     <= request.write;
      upd_addr      <= request.address;
      upd_wdata     <= request.write ? request.data : '0;
    end else begin
      upd_valid     <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Consumer, at most four consecutive reads of one bank
  // ==========================================================================
  task automatic consumer_drive();
    bit                   want;
    bit                   scripted;
    int                   slot;
    int                   bank;
    logic [ADDR_BITS-1:0] address;
    want     = 1'b0;
    scripted = 1'b0;
    address  = '0;
    if (cons_script.size() != 0 && cons_script[0].not_before <= cycle + 1) begin
      address  = cons_script[0].address;
      want     = 1'b1;
      scripted = 1'b1;
    end else if (cons_poll_bank >= 0) begin
      slot = pick_slot(cons_random_slots);
      if (slot >= 0) begin
        address = address_in_bank(cons_poll_bank, slot, rng.range(0, 1));
        want    = 1'b1;
      end
    end else if (cons_random_percent != 0 && rng.chance(cons_random_percent)) begin
      slot = pick_slot(cons_random_slots);
      if (slot >= 0) begin
        address = level_address(slot, rng.range(0, 1), rng.range(0, 63));
        want    = 1'b1;
      end
    end
    bank = bank_of_address(address);
    if (want && bank == cons_last_bank && cons_run >= 4) begin
      want = 1'b0;
    end
    if (want && scripted) begin
      void'(cons_script.pop_front());
    end
    if (want) begin
      cons_run       = (bank == cons_last_bank) ? cons_run + 1 : 1;
      cons_last_bank = bank;
      if (cons_run > cons_longest_run) begin
        cons_longest_run = cons_run;
      end
    end else begin
      cons_run       = 0;
      cons_last_bank = -1;
    end
    cons_valid <= want;
    cons_addr  <= address;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  function automatic bit reset_grace();
    return in_core_reset && cycle < reset_low_edge + RESET_GRACE;
  endfunction

  function automatic bit reset_forbidden();
    return in_core_reset && cycle >= reset_low_edge + RESET_GRACE;
  endfunction

  task automatic monitor_reset();
    cons_request_t exit_request;
    if (!core_rst_n && !in_core_reset) begin
      in_core_reset   = 1'b1;
      reset_low_edge  = cycle;
      reset_high_edge = NEVER;
      if (checking) begin
        foreach (board.pending[slot]) begin
          foreach (board.pending[slot][index]) begin
            lost_books.push_back(board.pending[slot][index]);
          end
        end
        board.core_reset(cycle);
        for (int index = cons_expect.size() - 1; index >= 0; index--) begin
          if (cons_expect[index].due >= reset_low_edge + RESET_GRACE) begin
            cons_expect.delete(index);
          end
        end
        $display("NOTE cycle %0d: core_rst_n sampled low", cycle);
      end
    end
    if (core_rst_n && in_core_reset && reset_high_edge == NEVER) begin
      reset_high_edge = cycle;
      for (int index = exit_reads.size() - 1; index >= 0; index--) begin
        exit_request.address    = exit_reads[index];
        exit_request.not_before = reset_high_edge + 3 + index;
        cons_script.push_front(exit_request);
      end
      exit_reads.delete();
    end
    if (in_core_reset && reset_high_edge != NEVER && cycle == reset_high_edge + 4) begin
      in_core_reset          = 1'b0;
      core_exit_time         = $realtime;
      records_accepted       = 0;
      beats_accepted         = 0;
      books_at_exit          = board.books_completed;
      first_snap_after_reset = NEVER;
      first_upd_after_reset  = NEVER;
      if (!checking) begin
        checking = 1'b1;
      end else begin
        $display("NOTE cycle %0d: core leaves reset (R = %0d)", cycle, reset_high_edge);
      end
      if (snap_valid && !snap_ready) begin
        fail($sformatf("snap_ready low at edge R+4 (%0d) with a beat offered", cycle));
      end
      if (upd_valid && !upd_ready) begin
        fail($sformatf("upd_ready low at edge R+4 (%0d) with a request offered", cycle));
      end
    end
    if (reset_forbidden()) begin
      if (snap_ready) begin
        fail("snap_ready high while the core is in reset");
      end
      if (upd_ready) begin
        fail("upd_ready high while the core is in reset");
      end
    end
    if (checking && !in_core_reset && reset_high_edge != NEVER && cycle == reset_high_edge + 5
        && busy_mask != '0) begin
      fail($sformatf("busy_mask %08h not clear after core reset", busy_mask));
    end
  endtask

  task automatic monitor_busy();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy_mask[slot] && !busy_previous[slot]) begin
        busy_rise_at[slot] = cycle;
        if (!in_core_reset) begin
          board.busy_rise(cycle, slot);
        end
      end
      if (!busy_mask[slot] && busy_previous[slot]) begin
        busy_fall_at[slot] = cycle;
        if (!in_core_reset) begin
          board.busy_fall(cycle, slot);
          last_fall_edge = cycle;
        end
      end
    end
    busy_previous = busy_mask;

    // eight busy books at most, in every run
    if ($countones(busy_mask) > busy_peak) begin
      busy_peak = $countones(busy_mask);
    end
    if ($countones(busy_mask) > BUSY_LIMIT) begin
      if (busy_over_edges == 0) begin
        fail($sformatf("busy_mask %08h shows %0d busy books, at most %0d may be busy",
                       busy_mask, $countones(busy_mask), BUSY_LIMIT));
      end
      busy_over_edges++;
    end
  endtask

  task automatic monitor_snapshot();
    bit [REC_BITS-1:0] record;
    snap_wait = (snap_valid && !snap_ready && !in_core_reset) ? snap_wait + 1 : 0;
    if (snap_wait > snap_wait_longest) begin
      snap_wait_longest = snap_wait;
    end
    if (!(snap_valid && snap_ready)) begin
      return;
    end
    if (reset_forbidden()) begin
      fail("snapshot beat accepted while the core is in reset");
    end
    beat_pending = 1'b0;
    snap_transfers++;
    beats_accepted++;
    if (first_beat_edge == NEVER) begin
      first_beat_edge = cycle;
    end
    if (first_snap_after_reset == NEVER) begin
      first_snap_after_reset = cycle;
    end
    for (int position = 0; position < 4; position++) begin
      record = snap_data[REC_BITS*position +: REC_BITS];
      if (!record[REC_VALID]) begin
        continue;
      end
      records_accepted++;
      if (record[REC_HEADER] && beat_owner[position] != null) begin
        if (in_core_reset) begin
          lost_books.push_back(beat_owner[position]);
        end else begin
          board.header(cycle, beat_owner[position]);
          header_at[beat_owner[position].slot] = cycle;
          if (burst_armed[beat_owner[position].slot]) begin
            burst_armed[beat_owner[position].slot] = 1'b0;
            burst_from[beat_owner[position].slot]  = cycle + 1;
            burst_left[beat_owner[position].slot]  = 4;
          end
        end
      end
    end
  endtask

  task automatic monitor_updater();
    int slot;
    if (upd_rvalid) begin
      if (!reset_grace()) begin
        if (board.held_total() != 0 && board.held_waiting[slot_of(upd_raddr)] == 0) begin
          responses_while_held++;
        end
        board.updater_response(cycle, upd_raddr, upd_rdata);
        upd_return_edge[int'(upd_raddr)] = cycle;
      end
    end
    if (ready_limit_on && !upd_ready && !in_core_reset) begin
      if (ready_low_edges == 0) begin
        fail($sformatf("upd_ready low with busy_mask %08h (%0d busy books)", busy_mask,
                       $countones(busy_mask)));
      end
      ready_low_edges++;
    end
    if (upd_valid && !upd_ready && !in_core_reset) begin
      upd_stalled_cycles++;
      if (probe_on && probe_full_edge == NEVER) begin
        probe_full_edge = cycle;
      end
    end
    if (!(upd_valid && upd_ready)) begin
      return;
    end
    slot = slot_of(upd_addr);
    if (reset_forbidden()) begin
      fail("updater request accepted while the core is in reset");
    end else if (in_core_reset) begin
      board.set_word(upd_addr, '0, 1'b0, cycle);
    end else begin
      board.updater_request(cycle, upd_write, upd_addr, upd_wdata, busy_mask[slot]);
      if (upd_write) begin
        last_write_edge[upd_addr] = cycle;
        fence_address[slot]       = upd_addr;
      end
    end
    if (first_upd_after_reset == NEVER) begin
      first_upd_after_reset = cycle;
    end
    if (probe_on) begin
      probe_transfers++;
    end
    upd_transfers++;
    upd_sent_edge[int'(upd_addr)] = cycle;
    upd_wait    = cycle - upd_offer_edge;
    upd_pending = 1'b0;
    if (upd_current.racing) begin
      racing_edges[slot].push_back(cycle);
    end
    if (upd_current.release_host) begin
      host_hold_open    = 1'b0;
      last_release_edge = cycle;
    end
  endtask

  task automatic monitor_consumer();
    cons_expect_t entry;
    string        allowed;
    int           slot;
    if (cons_expect.size() != 0 && cons_expect[0].due == cycle) begin
      entry = cons_expect.pop_front();
      if (cons_rvalid) begin
        if (capture_on) begin
          captured[int'(entry.address)] = cons_rdata;
        end
        if (sample_record) begin
          sampled_words[entry.sample] = cons_rdata;
        end
        if (entry.check_data) begin
          board.checked_consumer++;
          if (!board.consumer_accepts(entry.address, entry.sample, cons_rdata, allowed)) begin
            fail($sformatf("consumer read of %03h sampled at %0d: expected%s, got %016h",
                           entry.address, entry.sample, allowed, cons_rdata));
          end
        end else begin
          board.unchecked_consumer++;
        end
      end else if (!entry.optional) begin
        fail($sformatf("no cons_rvalid for the read of %03h sampled at %0d", entry.address,
                       entry.sample));
      end
    end else if (cons_rvalid) begin
      fail("cons_rvalid high with no read sampled seven edges before");
    end
    if (!cons_valid || in_core_reset) begin
      return;
    end
    slot             = slot_of(cons_addr);
    entry.sample     = cycle;
    entry.due        = cycle + CONS_LATENCY;
    entry.address    = cons_addr;
    entry.optional   = 1'b0;
    entry.check_data = level_of(cons_addr) >= DEPTH
                       || (board.slot_settled(slot) && !busy_mask[slot]);
    if (cycle - last_write_edge[cons_addr] <= 6) begin
      consumer_collisions++;
    end
    cons_expect.push_back(entry);
  endtask

  // ==========================================================================
  // Every core edge checks outputs, then drives inputs
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle++;
    monitor_reset();
    if (checking) begin
      monitor_busy();
      monitor_snapshot();
      monitor_updater();
      monitor_consumer();
      host_drive();
      updater_drive();
      consumer_drive();
    end
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in run %s (busy_mask %08h, %0d books queued, %0d open, beat %0d, %0d reads outstanding)",
               cycle, test_name, busy_mask, host_items.size(), open_streams(), beat_pending,
               board.outstanding_reads());
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  always @(posedge reg_clk) begin
    if (checking && reg_rst_n && reg_ack && !reg_ack_previous && !reg_req_previous) begin
      fail("reg_ack rose with no request");
    end
    reg_req_previous = reg_req;
    reg_ack_previous = reg_ack;
  end

  task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
  endtask

  task automatic reg_finish(input logic [7:0] address, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    read_data    = reg_rdata;
    reg_ack_time = $realtime;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %02h", address));
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck high after the access to %02h", address));
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_start(write, address, data);
    reg_finish(address, read_data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data, expected));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string label);
    expect_register(REG_STATUS, expected, label);
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit bench_quiet();
    return host_idle() && upd_script.size() == 0 && race_slots == '0 && stream_slot < 0
           && burst_left.sum() == 0
           && cons_script.size() == 0
           && busy_mask == '0 && (upd_random_percent != 0 || (!upd_pending
                                                             && board.outstanding_reads() == 0));
  endfunction

  task automatic wait_quiet(input string label, input int limit);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 40) begin
      @(posedge core_clk);
      waited++;
      calm = bench_quiet() ? calm + 1 : 0;
      if (waited >= limit) begin
        fail($sformatf("%s: not idle after %0d cycles (busy_mask %08h, %0d books queued, %0d open, %0d reads outstanding)",
                       label, limit, busy_mask, host_items.size(), open_streams(),
                       board.outstanding_reads()));
        break;
      end
    end
    board.flush(cycle);
  endtask

  task automatic wait_consumer_idle();
    while (cons_script.size() != 0 || cons_expect.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_updater_idle();
    int waited;
    waited = 0;
    while ((upd_script.size() != 0 || upd_pending || board.outstanding_reads() != 0)
           && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // A read of the last word written in each slot. Requests to one slot
  // complete in order, so once the reads return, every earlier write is in its
  // bank and no request of the updater is left in the engine.
  task automatic updater_fence();
    foreach (fence_address[slot]) begin
      updater_read(fence_address[slot]);
    end
    fence_address.delete();
    wait_updater_idle();
  endtask

  // Read every word of the slots back through the consumer port
  task automatic sweep(input logic [SLOTS-1:0] slots, input string label);
    int               errors_before;
    int               saved_percent;
    int               saved_poll;
    cons_request_t    request;
    errors_before       = board.errors;
    saved_percent       = cons_random_percent;
    saved_poll          = cons_poll_bank;
    cons_random_percent = 0;
    cons_poll_bank      = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[slot]) begin
        continue;
      end
      for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
        request.address    = {slot[4:0], word_index[6:0]};
        request.not_before = 0;
        cons_script.push_back(request);
      end
    end
    wait_consumer_idle();
    cons_random_percent = saved_percent;
    cons_poll_bank      = saved_poll;
    report_case($sformatf("%s read back", label), errors_before);
  endtask

  task automatic updater_write(logic [ADDR_BITS-1:0] address, logic [WORD_BITS-1:0] data);
    upd_request_t request;
    request.write        = 1'b1;
    request.address      = address;
    request.data         = data;
    request.obey         = 1'b1;
    request.racing       = 1'b0;
    request.release_host = 1'b0;
    upd_script.push_back(request);
  endtask

  task automatic updater_read(logic [ADDR_BITS-1:0] address);
    upd_request_t request;
    request.write        = 1'b0;
    request.address      = address;
    request.data         = '0;
    request.obey         = 1'b1;
    request.racing       = 1'b0;
    request.release_host = 1'b0;
    upd_script.push_back(request);
  endtask

  task automatic consumer_read(logic [ADDR_BITS-1:0] address, longint not_before);
    cons_request_t request;
    request.address    = address;
    request.not_before = not_before;
    cons_script.push_back(request);
  endtask

  task automatic rebuild(input obr_book books[$], input string label, input int limit);
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    wait_quiet(label, limit);
  endtask

  function automatic logic [SLOTS-1:0] slots_of(obr_book books[$]);
    logic [SLOTS-1:0] slots;
    slots = '0;
    foreach (books[index]) begin
      slots[books[index].slot] = 1'b1;
    end
    return slots;
  endfunction

  task automatic stop_traffic();
    upd_random_percent  = 0;
    cons_random_percent = 0;
    cons_poll_bank      = -1;
    race_headers        = 1'b0;
  endtask

  // Contents of a book read back with capture on, against its prediction
  function automatic bit book_matches(obr_book book);
    logic [ADDR_BITS-1:0] address;
    for (int side = 0; side < 2; side++) begin
      for (int level = 0; level < DEPTH; level++) begin
        address = level_address(book.slot, side, level);
        if (!captured.exists(int'(address)) || captured[int'(address)] !== book.word(side, level)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // workload run
  // ==========================================================================
  task automatic run_workload();
    obr_book books[$];
    int      order[$];
    int      swap;
    int      done_before;
    int      errors_before;
    longint  window;
    real     rate;
    errors_before = board.errors;
    for (int slot = 0; slot < SLOTS; slot++) begin
      order.push_back(slot);
    end
    for (int index = SLOTS - 1; index > 0; index--) begin
      swap = rng.range(0, index);
      {order[index], order[swap]} = {order[swap], order[index]};
    end
    foreach (order[index]) begin
      books.push_back(near_full_book(order[index]));
    end

    upd_random_percent  = 40;
    upd_random_slots    = '1;
    cons_random_percent = 20;
    cons_random_slots   = '1;
    first_beat_edge     = NEVER;
    done_before         = board.books_completed;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (board.books_completed - done_before < SLOTS && cycle < watchdog_cycles - 20000) begin
      @(posedge core_clk);
    end
    window = last_fall_edge - first_beat_edge;
    rate   = real'(SLOTS * 2 * DEPTH) / real'(window);
    $display("FIGURE rebuild_levels_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", window);
    $display("NOTE workload: %0d books, %0d beats, %0d updater requests, %0d cycles with upd_ready low",
             SLOTS, beats_accepted, upd_transfers, upd_stalled_cycles);
    if (rate < 3.0) begin
      $display("NOTE workload: rebuild rate %0.3f is below the 3.0 target", rate);
    end

    stop_traffic();
    wait_quiet("workload", 20000);
    sweep('1, "workload books");
    expect_status('0, "workload status");
    expect_register(REG_BOOKS_DONE, 32'(SLOTS), "workload books done");
    expect_register(REG_RECORDS, 32'(records_accepted), "workload records");
    report_case("workload", errors_before);
  endtask

  // ==========================================================================
  // stalls run
  // ==========================================================================
  task automatic run_stalls();
    int           errors_before;
    int           held_before;
    int           held_low;
    int           held_high;
    logic [31:0]  data;
    int           stalled_before;
    upd_request_t request;

    // known words where the racing requests land, and in the background slots
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int level = 0; level < 4; level++) begin
        updater_write(level_address(slot, 0, level), random_word());
        updater_write(level_address(slot, 1, level), random_word());
      end
    end
    wait_updater_idle();
    $display("NOTE stalls: %0d cycles with upd_ready low while the updater wrote idle books every cycle",
             upd_stalled_cycles);
    reg_write_word(REG_STATUS, ST_HOLD_FULL);
    reg_read(REG_UPD_HELD, data);
    held_before = int'(data);

    // four headers in one beat, then books interleaved at random
    errors_before        = board.errors;
    stalled_before       = upd_stalled_cycles;
    board.held_minimum   = 0;
    board.held_maximum   = 0;
    responses_while_held = 0;
    race_headers         = 1'b1;
    upd_random_percent   = 8;
    upd_random_slots     = 32'hffff_0000;
    cons_random_percent  = 20;
    cons_random_slots    = '1;
    host_groups          = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      host_add_book(make_book(slot, rng.range(DEPTH / 2, DEPTH), rng.range(DEPTH / 2, DEPTH), 500));
    end
    while (!host_idle()) begin
      @(posedge core_clk);
    end
    host_groups         = 1'b0;
    host_gap_percent    = 10;
    host_double_percent = 10;
    for (int slot = 8; slot < 16; slot++) begin
      host_add_book(make_book(slot, rng.range(1, DEPTH), rng.range(1, DEPTH), 500));
    end
    while (!host_idle() || busy_mask != '0) begin
      @(posedge core_clk);
    end
    upd_random_percent = 0;
    wait_quiet("stalls", 20000);
    held_low  = board.held_minimum;
    held_high = board.held_maximum;
    $display("NOTE stalls: %0d cycles with upd_ready low while the updater obeyed busy_mask",
             upd_stalled_cycles - stalled_before);
    expect_status('0, "hold buffer never full while the updater obeys busy_mask");
    reg_read(REG_UPD_HELD, data);
    if (int'(data) - held_before < held_low || int'(data) - held_before > held_high) begin
      fail($sformatf("UPD_HELD rose by %0d, expected %0d to %0d", int'(data) - held_before,
                     held_low, held_high));
    end
    $display("NOTE stalls: %0d to %0d racing requests held, %0d reads of idle books answered meanwhile",
             held_low, held_high, responses_while_held);
    if (held_low == 0) begin
      fail("no updater request was certainly held for a busy book");
    end
    if (responses_while_held == 0) begin
      fail("no updater read of an idle book completed while requests were held");
    end
    report_case("updates to idle books flow while requests for busy books are held, hold buffer never full",
                errors_before);

    errors_before = board.errors;
    for (int slot = 0; slot < 16; slot++) begin
      for (int level = 0; level < 4; level++) begin
        updater_read(level_address(slot, 0, level));
        updater_read(level_address(slot, 1, level));
      end
    end
    wait_updater_idle();
    sweep(32'h0000_ffff, "stalled books");
    report_case("requests racing headers made in order per slot", errors_before);
    reg_write_word(REG_STATUS, ST_HOLD_FULL);


    // an updater that ignores busy_mask fills the hold buffer
    errors_before = board.errors;
    race_headers  = 1'b0;
    host_add_book(full_book(5));
    while (!busy_mask[5]) begin
      @(posedge core_clk);
    end
    probe_transfers = 0;
    probe_full_edge = NEVER;
    probe_on        = 1'b1;
    for (int index = 0; index < 40; index++) begin
      request.write        = index % 3 != 2;
      request.address      = level_address(5, index % 2, index % 8);
      request.data         = random_word();
      request.obey         = 1'b0;
      request.racing       = 1'b0;
      request.release_host = 1'b0;
      upd_script.push_back(request);
    end
    updater_read(level_address(20, 0, 1));
    while (probe_full_edge == NEVER && busy_mask[5]) begin
      @(posedge core_clk);
    end
    probe_on = 1'b0;
    $display("NOTE stalls: %0d requests to a busy book taken before upd_ready fell", probe_transfers);
    if (probe_full_edge == NEVER) begin
      fail("upd_ready never fell with 40 requests held for a busy book");
    end else if (probe_transfers < 32) begin
      fail($sformatf("upd_ready fell after %0d held requests, the hold buffer holds 32",
                     probe_transfers));
    end
    wait_quiet("full hold buffer", 20000);
    expect_status(ST_HOLD_FULL, "full hold buffer sets STATUS.HOLD_FULL, reserved bits read 0");
    reg_write_word(REG_STATUS, ST_HOLD_FULL);
    expect_status('0, "STATUS.HOLD_FULL cleared");
    sweep(32'h0010_0020, "held requests after a full hold buffer");
    report_case("full hold buffer, held requests made in order", errors_before);
  endtask

  // ==========================================================================
  // collisions run
  // ==========================================================================
  task automatic run_collisions();
    obr_book              books[$];
    int                   errors_before;
    logic [ADDR_BITS-1:0] hot[$];
    logic [ADDR_BITS-1:0] address;
    upd_request_t         request;
    int                   collisions_before;

    for (int slot = 0; slot < 8; slot++) begin
      books.push_back(near_full_book(slot));
    end
    rebuild(books, "collisions setup", 6000);

    // words of bank 2 in several slots, and two more banks
    hot.push_back(level_address(1, 0, 0));
    hot.push_back(level_address(1, 1, 15));
    hot.push_back(level_address(9, 0, 0));
    hot.push_back(level_address(9, 1, 31));
    hot.push_back(level_address(2, 0, 0));
    hot.push_back(level_address(2, 0, 1));
    hot.push_back(level_address(3, 1, 2));
    foreach (hot[index]) begin
      if (slot_of(hot[index]) >= 8) begin
        updater_write(hot[index], random_word());
      end
    end
    wait_updater_idle();

    // same words from both ports, every few cycles
    errors_before     = board.errors;
    collisions_before = consumer_collisions;
    for (int step = 0; step < 2000; step++) begin
      address = hot[rng.range(0, hot.size() - 1)];
      if (rng.chance(70) && upd_script.size() < 4) begin
        request.write        = rng.chance(60);
        request.address      = address;
        request.data         = random_word();
        request.obey         = 1'b1;
        request.racing       = 1'b0;
        request.release_host = 1'b0;
        upd_script.push_back(request);
      end
      if (rng.chance(80) && cons_script.size() < 4) begin
        consumer_read(hot[rng.range(0, hot.size() - 1)], 0);
      end
      @(posedge core_clk);
    end
    wait_updater_idle();
    wait_consumer_idle();
    $display("NOTE collisions: %0d consumer reads within six cycles of an updater write to the word",
             consumer_collisions - collisions_before);
    report_case("consumer read and updater write on one word, order free", errors_before);

    // write, read, write, write and read of one word back to back
    errors_before = board.errors;
    for (int round = 0; round < 20; round++) begin
      address = hot[round % hot.size()];
      updater_write(address, random_word());
      updater_read(address);
      updater_write(address, random_word());
      updater_write(address, random_word());
      updater_read(address);
      consumer_read(address, 0);
    end
    wait_updater_idle();
    wait_consumer_idle();
    report_case("two updater requests to one word made in transfer order", errors_before);

    // lane writes of four books meet updater and consumer traffic on one bank
    errors_before = board.errors;
    books.delete();
    for (int slot = 1; slot < SLOTS; slot += 8) begin
      books.push_back(full_book(slot));
    end
    upd_random_percent = 70;
    upd_random_slots   = 32'h0000_04fc;
    upd_focus_bank     = 2;
    cons_poll_bank     = 2;
    cons_random_slots  = '1;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (!host_idle() || busy_mask != '0) begin
      @(posedge core_clk);
    end
    stop_traffic();
    upd_focus_bank = -1;
    wait_quiet("collisions rebuild", 20000);
    sweep(32'h0202_06ff, "books rebuilt under bank collisions");
    report_case("lane, updater and consumer on one bank", errors_before);

    // levels at or above DEPTH reach no bank
    errors_before = board.errors;
    if (DEPTH < 64) begin
      for (int level = DEPTH; level < 64; level += 3) begin
        updater_write(level_address(4, 0, level), random_word());
        updater_read(level_address(4, 0, level));
        consumer_read(level_address(4, 1, level), 0);
      end
      wait_updater_idle();
      wait_consumer_idle();
      report_case("accesses at or above DEPTH", errors_before);
    end else begin
      $display("CASE accesses at or above DEPTH: not applicable at DEPTH 64");
    end
  endtask

  // ==========================================================================
  // poll_limit run
  // ==========================================================================
  task automatic run_poll_limit();
    obr_book books[$];
    int      errors_before;
    int      done_before;
    int      reads_before;
    longint  start;
    real     rate;
    errors_before = board.errors;
    for (int index = 0; index < 16; index++) begin
      books.push_back(near_full_book((index * 2 + 1) % SLOTS));
    end
    cons_poll_bank     = 5;
    cons_random_slots  = '1;
    upd_random_percent = 50;
    upd_random_slots   = '1;
    upd_focus_bank     = 5;
    host_gap_percent   = 5;
    done_before        = board.books_completed;
    reads_before       = board.checked_updater;
    start              = cycle;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (board.books_completed - done_before < books.size() && cycle - start < 15000) begin
      @(posedge core_clk);
    end
    rate = real'(books.size() * 2 * DEPTH) / real'(last_fall_edge - start);
    $display("NOTE poll_limit: %0d books in %0d cycles (%0.2f levels a cycle), bank 5 read four cycles in five",
             board.books_completed - done_before, last_fall_edge - start, rate);
    $display("NOTE poll_limit: %0d updater reads answered meanwhile", board.checked_updater - reads_before);
    if (board.checked_updater == reads_before) begin
      fail("no updater read completed while the consumer polled one bank");
    end
    if (cons_longest_run != 4) begin
      fail($sformatf("consumer made %0d consecutive reads of one bank, 4 intended", cons_longest_run));
    end
    stop_traffic();
    upd_focus_bank = -1;
    wait_quiet("poll_limit", 20000);
    sweep(slots_of(books), "books rebuilt while bank 5 is polled");
    report_case("rebuilds and updates progress with the consumer at the four-read limit",
                errors_before);
  endtask

  // ==========================================================================
  // four_losses run
  // ==========================================================================
  // Books of slots 8 apart start each side on one bank. With their records
  // in step, the four lanes write that bank in the same cycle, and the
  // consumer reading it makes all four lose. A second group follows, so that
  // each lane's next book is already queued while the final ask writes of
  // the first group wait in the contention buffer.
  task automatic run_four_losses();
    obr_book books[$];
    int      errors_before;
    int      bank;
    host_groups = 1'b1;
    for (int round = 0; round < 6; round++) begin
      errors_before = board.errors;
      books.delete();
      for (int slot = round % 8; slot < SLOTS; slot += 8) begin
        books.push_back(full_book(slot));
      end
      for (int slot = (round + 4) % 8; slot < SLOTS; slot += 8) begin
        books.push_back(full_book(slot));
      end
      bank              = 2 * (round % 8) + round / 4;
      cons_random_slots = '1;
      cons_poll_bank    = bank;
      rebuild(books, "four_losses", 8000);
      stop_traffic();
      sweep(slots_of(books), $sformatf("books of slots %0d + 8k", round % 8));
      report_case($sformatf("four lanes in step on bank %0d while the consumer reads it", bank),
                  errors_before);
    end
    host_groups = 1'b0;
  endtask

  // ==========================================================================
  // late_loss run
  // ==========================================================================
  // A lone book is timed once, then replayed with four consumer reads of one
  // ask level's bank in a window that moves four cycles each time. The bank
  // is next written 16 levels away, so a window makes at most one loss.
  task automatic run_late_loss();
    obr_book              book;
    obr_book              single[$];
    int                   errors_before;
    longint               calibration;
    longint               took;
    longint               first_read;
    int                   level;
    logic [ADDR_BITS-1:0] target;
    int                   delayed;

    book = full_book(6);
    single.push_back(book);
    rebuild(single, "late_loss calibration", 4000);
    calibration = busy_fall_at[6] - header_at[6];
    $display("NOTE late_loss: a lone book takes %0d cycles from header to busy_mask falling",
             calibration);

    for (int target_case = 0; target_case < 2; target_case++) begin
      level         = target_case == 0 ? DEPTH - 5 : DEPTH - 1;
      target        = level_address(6, 1, level);
      delayed       = 0;
      errors_before = board.errors;
      for (int window = 0; window < 6; window++) begin
        host_add_book(book);
        while (busy_mask[6] == 1'b0) begin
          @(posedge core_clk);
        end
        first_read = header_at[6] + calibration - (DEPTH - 1 - level) - 6 - 4 * window;
        for (int read = 0; read < 4; read++) begin
          consumer_read(target, first_read + read);
        end
        wait_quiet("late_loss", 4000);
        took = busy_fall_at[6] - header_at[6];
        delayed += int'(took != calibration);
        $display("NOTE late_loss: ask level %0d read at header + %0d, busy fell after %0d cycles",
                 level, first_read - header_at[6], took);
        sweep(32'h0000_0040, $sformatf("book after reads of ask level %0d", level));
      end
      $display("NOTE late_loss: %0d of 6 windows delayed the book", delayed);
      report_case(target_case == 0 ? "single loss late in a side"
                                   : "only the final ask level of the final book loses its bank",
                  errors_before);
    end

    run_dispatch_order(book);
  endtask

  // ==========================================================================
  // Lone books with timed consumer reads
  // ==========================================================================
  // A book alone in its lane repeats its timing exactly from one replay to the
  // next, so a consumer read sampled at a fixed offset from the edge that took
  // its header meets the same lane write every time. The other lanes either
  // stand idle or hold an open book, whose records are not yet all sent and
  // which therefore writes nothing to the bank.
  function automatic timed_read_t timed(longint offset, logic [ADDR_BITS-1:0] address);
    timed_read_t read;
    read.offset  = offset;
    read.address = address;
    return read;
  endfunction

  task automatic send_records(obr_book book, int first, int last);
    obr_item item;
    item = new();
    for (int index = first; index <= last; index++) begin
      item.add_record(book.records[index], book);
    end
    host_items.push_back(item);
    while (!host_idle()) begin
      @(posedge core_clk);
    end
  endtask

  // Header and the first records only, so that the book holds its lane open
  task automatic open_book(obr_book book, int records);
    send_records(book, 0, records - 1);
    while (!busy_mask[book.slot]) begin
      @(posedge core_clk);
    end
  endtask

  task automatic finish_book(obr_book book, int sent);
    send_records(book, sent, book.records.size() - 1);
    while (busy_mask[book.slot]) begin
      @(posedge core_clk);
    end
    cycles(20);
  endtask

  task automatic check_reads_sampled(input timed_read_t reads[$], input longint header);
    foreach (reads[index]) begin
      if (!sampled_words.exists(header + reads[index].offset)) begin
        fail($sformatf("consumer read of %03h not sampled at header + %0d", reads[index].address,
                       reads[index].offset));
      end
    end
  endtask

  task automatic replay_timed(input obr_book book, input timed_read_t reads[$],
                              output longint header, output longint took);
    longint earlier;
    earlier = header_at[book.slot];
    host_add_book(book);
    while (header_at[book.slot] == earlier) begin
      @(posedge core_clk);
    end
    header = header_at[book.slot];
    foreach (reads[index]) begin
      consumer_read(reads[index].address, header + reads[index].offset);
    end
    while (busy_fall_at[book.slot] == NEVER || busy_fall_at[book.slot] < header) begin
      @(posedge core_clk);
    end
    wait_consumer_idle();
    cycles(20);
    took = busy_fall_at[book.slot] - header;
    check_reads_sampled(reads, header);
  endtask

  task automatic time_alone(input obr_book book, output longint lone);
    timed_read_t none[$];
    longint      header;
    longint      again;
    replay_timed(book, none, header, lone);
    replay_timed(book, none, header, again);
    if (again != lone) begin
      fail($sformatf("a lone book of slot %0d took %0d cycles, then %0d", book.slot, lone, again));
    end
  endtask

  // A lone book sets the lanes' order, then two books go out with their
  // records in the same beats
  task automatic replay_pair(input obr_book leader, input obr_book books[2],
                             input timed_read_t reads[$], input timed_read_t update,
                             output longint header);
    timed_read_t none[$];
    longint      took;
    longint      earlier;
    replay_timed(leader, none, header, took);
    earlier     = header_at[books[0].slot];
    host_groups = 1'b1;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (header_at[books[0].slot] == earlier) begin
      @(posedge core_clk);
    end
    header = header_at[books[0].slot];
    foreach (reads[index]) begin
      consumer_read(reads[index].address, header + reads[index].offset);
    end
    if (update.offset != NEVER) begin
      while (cycle < header + update.offset - 1) begin
        @(posedge core_clk);
      end
      updater_read(update.address);
    end
    while (!host_idle() || busy_mask[books[0].slot] || busy_mask[books[1].slot]) begin
      @(posedge core_clk);
    end
    host_groups = 1'b0;
    wait_consumer_idle();
    wait_updater_idle();
    cycles(20);
    check_reads_sampled(reads, header);
  endtask

  // An updater read on an idle engine, then behind four consumer reads of
  // its bank. The read sent at edge t meets the arbitration together with a
  // consumer read sampled at edge t + lead. Writes of earlier traffic can
  // still be held or on their way after the last read has returned, and a
  // read timed behind them is not alone, so they are fenced first.
  task automatic time_updater_read(input logic [ADDR_BITS-1:0] address,
                                   input logic [ADDR_BITS-1:0] blocker, output longint latency,
                                   output longint lead);
    longint start;
    longint blocked;
    longint again;
    updater_fence();

    // alone, twice
    updater_read(address);
    wait_updater_idle();
    latency = upd_return_edge[int'(address)] - upd_sent_edge[int'(address)];
    updater_read(address);
    wait_updater_idle();
    again = upd_return_edge[int'(address)] - upd_sent_edge[int'(address)];
    if (again != latency) begin
      fail($sformatf("an updater read on an idle engine took %0d cycles, then %0d", latency, again));
    end

    // behind four consumer reads
    lead    = NEVER;
    for (int early = 8; early >= -2 && lead == NEVER; early--) begin
      start = cycle + 40;
      for (int read = 0; read < 4; read++) begin
        consumer_read(blocker, start + read);
      end
      while (cycle < start - early - 1) begin
        @(posedge core_clk);
      end
      updater_read(address);
      wait_updater_idle();
      wait_consumer_idle();
      blocked = upd_return_edge[int'(address)] - upd_sent_edge[int'(address)];
      if (blocked != latency) begin
        lead = start - upd_sent_edge[int'(address)];
        if (blocked != latency + 4) begin
          fail($sformatf("an updater read that met four consumer reads of its bank took %0d cycles, alone %0d",
                         blocked, latency));
        end
      end
    end
    if (lead == NEVER) begin
      fail("no updater read waited for four consumer reads of its bank");
    end
  endtask

  // First offset from `from` at which a read of the level's bank delays the book
  task automatic find_hit(input obr_book book, input int side, input int level, input longint lone,
                          input longint from, input int span, output longint hit,
                          output longint delay);
    timed_read_t reads[$];
    longint      header;
    longint      took;
    hit   = NEVER;
    delay = 0;
    for (longint offset = from; offset < from + span && hit == NEVER; offset++) begin
      reads.delete();
      reads.push_back(timed(offset, level_address(book.slot, side, level)));
      replay_timed(book, reads, header, took);
      if (took != lone) begin
        hit   = offset;
        delay = took - lone;
      end
    end
    if (hit == NEVER) begin
      fail($sformatf("no single consumer read made level %0d of side %0d of slot %0d lose its bank",
                     level, side, book.slot));
    end
  endtask

  // Words that the replay overwrites are first set to their complement
  task automatic mark_words(input obr_book book, input int side, input int levels[$],
                            output logic [ADDR_BITS-1:0] addresses[$],
                            output logic [WORD_BITS-1:0] marks[$]);
    addresses.delete();
    marks.delete();
    foreach (levels[index]) begin
      addresses.push_back(level_address(book.slot, side, levels[index]));
      marks.push_back(~book.word(side, levels[index]));
      updater_write(addresses[index], marks[index]);
    end
    wait_updater_idle();
    cycles(40);
  endtask

  function automatic void expect_word(longint sample, logic [WORD_BITS-1:0] expected, string what);
    if (!sampled_words.exists(sample)) begin
      fail($sformatf("%s: no consumer read sampled at %0d", what, sample));
    end else if (sampled_words[sample] !== expected) begin
      fail($sformatf("%s: consumer read sampled at %0d returned %016h, expected %016h", what,
                     sample, sampled_words[sample], expected));
    end
  endfunction

  // ==========================================================================
  // Contention buffer dispatch and bank priority, lane by lane
  // ==========================================================================
  // A consumer read of the bank that a lane writes in the same cycle makes the
  // write lose, and a later read of the same word shows whether the buffered
  // write has reached its bank. The offsets come from the final ask level,
  // which is written one cycle after its predecessors while nothing stalls.
  task automatic run_dispatch_order(obr_book solo);
    obr_book              dummies[3];
    obr_book              first_lane;
    obr_book              prior;
    obr_book              third_lane;
    timed_read_t          reads[$];
    timed_read_t          none[$];
    int                   levels[$];
    logic [ADDR_BITS-1:0] words[$];
    logic [WORD_BITS-1:0] marks[$];
    int                   errors_before;
    int                   transfers;
    longint               lone;
    longint               final_hit;
    longint               delay;
    longint               header;
    longint               took;
    obr_book              pair[2];
    longint               meeting;
    timed_read_t          no_update;
    timed_read_t          update;
    longint               upd_latency;
    longint               upd_lead;
    longint               sent;

    sample_record = 1'b1;
    no_update     = timed(NEVER, '0);
    foreach (dummies[index]) begin
      dummies[index] = full_book(20 + index);
    end

    // lane 0
    time_alone(solo, lone);
    find_hit(solo, 1, DEPTH - 1, lone, lone - 12, 10, final_hit, delay);
    $display("NOTE dispatch order: slot %0d alone takes %0d cycles, a read at header + %0d makes its final level lose (+%0d)",
             solo.slot, lone, final_hit, delay);

    // one loss mid-side
    errors_before = board.errors;
    levels = '{8, 12};
    mark_words(solo, 1, levels, words, marks);
    reads.delete();
    reads.push_back(timed(final_hit - (DEPTH - 9), words[0]));
    reads.push_back(timed(final_hit - (DEPTH - 13), words[0]));
    reads.push_back(timed(final_hit - (DEPTH - 21), words[0]));
    replay_timed(solo, reads, header, took);
    expect_word(header + reads[1].offset, marks[0], "lost ask level 8, four cycles later");
    expect_word(header + reads[2].offset, marks[0], "lost ask level 8, twelve cycles later");
    if (took - lone != delay) begin
      fail($sformatf("one lost write at ask level 8 delayed the book by %0d cycles, one at the final level by %0d",
                     took - lone, delay));
    end

    // two losses, one dispatch
    mark_words(solo, 1, levels, words, marks);
    reads.delete();
    reads.push_back(timed(final_hit - (DEPTH - 9), words[0]));
    reads.push_back(timed(final_hit - (DEPTH - 13), words[1]));
    replay_timed(solo, reads, header, took);
    if (took - lone != delay) begin
      fail($sformatf("two lost writes of one side delayed the book by %0d cycles, one by %0d",
                     took - lone, delay));
    end
    report_case("a lost write stays buffered until its side's last level, two are dispatched together",
                errors_before);

    // Updater traffic on other books. In A0 lane writes go first at every
    // bank, so the rebuild keeps its exact timing.
    errors_before      = board.errors;
    transfers          = upd_transfers;
    upd_random_percent = 60;
    upd_random_slots   = 32'hff00_0000;
    for (int round = 0; round < 2; round++) begin
      replay_timed(solo, none, header, took);
      if (took != lone) begin
        fail($sformatf("with updater traffic on other books slot %0d took %0d cycles, alone %0d",
                       solo.slot, took, lone));
      end
    end
    upd_random_percent = 0;
    wait_updater_idle();
    $display("NOTE dispatch order: %0d updater requests during two rebuilds", upd_transfers - transfers);
    if (upd_transfers - transfers < 40) begin
      fail("too few updater requests during the rebuilds");
    end
    report_case("updater requests never delay lane writes", errors_before);

    // updater read timing on the idle engine, bank 2
    time_updater_read(level_address(28, 0, 10), level_address(29, 1, 7), upd_latency, upd_lead);
    $display("NOTE dispatch order: an updater read takes %0d cycles, and meets the consumer read sampled %0d edges after it is sent",
             upd_latency, upd_lead);

    // Lane 1, with lane 0 holding an open book. Four losses leave four
    // entries free, so no dispatch starts. The fifth starts one in the next
    // cycle, which writes every entry at once.
    errors_before = board.errors;
    open_book(dummies[0], 3);
    first_lane = full_book(7);
    time_alone(first_lane, lone);
    find_hit(first_lane, 1, DEPTH - 1, lone, lone - 12, 10, final_hit, delay);
    levels = '{2, 4, 6, 8, 12};
    mark_words(first_lane, 1, levels, words, marks);
    reads.delete();
    foreach (levels[index]) begin
      if (levels[index] == 12) begin
        reads.push_back(timed(final_hit - (DEPTH - 11), words[0]));
      end
      reads.push_back(timed(final_hit - (DEPTH - 1 - levels[index]), words[index]));
    end
    reads.push_back(timed(final_hit - (DEPTH - 15), words[1]));
    replay_timed(first_lane, reads, header, took);
    expect_word(header + final_hit - (DEPTH - 11), marks[0], "lane 1, four lost writes buffered");
    expect_word(header + final_hit - (DEPTH - 15), first_lane.word(1, 4),
                "lane 1, fifth lost write dispatches all five in the next cycle");
    report_case("lane 1: dispatch starts when fewer than four entries will be free", errors_before);

    // Lane 3, with lanes 0 to 2 holding open books. Slot 10's last ask level
    // leaves lane 2 idle with bank 4 at its queue head. A consumer read of
    // bank 4 while no lane writes it takes nothing from the lanes, so the
    // four buffered writes stay where they are.
    errors_before = board.errors;
    open_book(dummies[1], 3);
    prior = full_book(10);
    replay_timed(prior, none, header, took);
    open_book(dummies[2], 3);
    third_lane = full_book(8);
    time_alone(third_lane, lone);
    find_hit(third_lane, 1, DEPTH - 1, lone, lone - 12, 10, final_hit, delay);
    levels = '{3, 5, 7, 9};
    mark_words(third_lane, 1, levels, words, marks);
    reads.delete();
    foreach (levels[index]) begin
      reads.push_back(timed(final_hit - (DEPTH - 1 - levels[index]), words[index]));
    end
    reads.push_back(timed(final_hit - (DEPTH - 12), words[0]));
    reads.push_back(timed(final_hit - (DEPTH - 14), words[1]));
    replay_timed(third_lane, reads, header, took);
    expect_word(header + final_hit - (DEPTH - 12), marks[0], "lane 3, read of an idle lane's bank");
    expect_word(header + final_hit - (DEPTH - 14), marks[1],
                "lane 3, four lost writes buffered after a read of an idle lane's bank");
    report_case("lane 3: a consumer read that no lane write meets starts no dispatch", errors_before);

    // Lanes 2 and 3 walk the banks in step, slots 4 and 12 starting each side
    // on bank 8, so that they meet on every level until a dispatch parts
    // them. A lone book in lane 2 first makes lane 3 the earlier of the two,
    // and the pair then loses in turn from lane 2: the fourth loss is lane
    // 3's and leaves four entries free, the fifth starts the dispatch. The
    // first meeting is timed by the winner's bid level 0, which is in its
    // bank from the next cycle on.
    errors_before = board.errors;
    finish_book(dummies[2], 3);
    pair[0] = full_book(4);
    pair[1] = full_book(12);
    levels  = '{0};
    meeting = NEVER;
    for (longint offset = lone - 2 * DEPTH - 24; offset < lone - DEPTH && meeting == NEVER;
         offset++) begin
      mark_words(pair[1], 0, levels, words, marks);
      reads.delete();
      reads.push_back(timed(offset, words[0]));
      replay_pair(prior, pair, reads, no_update, header);
      if (sampled_words[header + offset] === pair[1].word(0, 0)) begin
        meeting = offset - 1;
      end
    end
    if (meeting == NEVER) begin
      fail("bid level 0 of slot 12 never reached its bank");
    end
    $display("NOTE dispatch order: lanes 2 and 3 first meet on bank 8 at the read sampled at header + %0d",
             meeting);
    mark_words(pair[0], 0, levels, words, marks);
    reads.delete();
    reads.push_back(timed(meeting + 5, words[0]));
    replay_pair(prior, pair, reads, no_update, header);
    expect_word(header + meeting + 5, marks[0],
                "lanes 2 and 3 in step, first lost write in the cycle after the fifth loss");
    report_case("lanes in step: four losses start no dispatch, the fifth does", errors_before);

    // The consumer holds bank 2 while the pair meets, then holds bank 9, and
    // with it lane 3's lost bid level 1, for the first four dispatch cycles.
    // An updater read of bank 2 that waited behind the consumer is granted
    // in the first dispatch cycle, since no entry wants its bank.
    errors_before = board.errors;
    reads.delete();
    for (int read = 1; read <= 8; read++) begin
      reads.push_back(timed(meeting + read, read <= 4 ? level_address(29, 1, 7)
                                                      : level_address(12, 0, 1)));
    end
    update = timed(meeting + 2 - upd_lead, level_address(28, 0, 10));
    replay_pair(prior, pair, reads, update, header);
    sent = upd_sent_edge[int'(update.address)];
    if (upd_return_edge[int'(update.address)] - sent
        != upd_latency + header + meeting + 5 - (sent + upd_lead)) begin
      fail($sformatf("updater read of bank 2 sent at header + %0d returned at header + %0d, expected header + %0d",
                     sent - header, upd_return_edge[int'(update.address)] - header,
                     meeting + 5 - upd_lead + upd_latency));
    end
    report_case("updater granted in a dispatch cycle at a bank that no entry wants", errors_before);

    errors_before = board.errors;
    finish_book(dummies[0], 3);
    finish_book(dummies[1], 3);
    sample_record = 1'b0;
    wait_quiet("dispatch order", 8000);
    sweep(32'hff70_15d0, "books of the dispatch order cases");
    report_case("books of the dispatch order cases", errors_before);
  endtask

  // ==========================================================================
  // lockstep run
  // ==========================================================================
  task automatic run_lockstep();
    obr_book books[$];
    int      errors_before;
    int      done_before;
    real     rate;
    errors_before = board.errors;
    for (int round = 0; round < 4; round++) begin
      books.push_back(full_book(round));
      books.push_back(full_book(round + 8));
      books.push_back(full_book(round + 4));
      books.push_back(full_book(round + 12));
    end
    host_groups     = 1'b1;
    first_beat_edge = NEVER;
    done_before     = board.books_completed;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (board.books_completed - done_before < books.size() && cycle < watchdog_cycles - 20000) begin
      @(posedge core_clk);
    end
    rate = real'(books.size() * 2 * DEPTH) / real'(last_fall_edge - first_beat_edge);
    $display("FIGURE lockstep_levels_per_cycle %0.3f", rate);
    if (rate <= LOCKSTEP_RATE) begin
      fail($sformatf("lanes in step rebuilt %0.3f levels per cycle, not above %0.2f",
                     rate, LOCKSTEP_RATE));
    end
    host_groups = 1'b0;
    wait_quiet("lockstep", 20000);
    sweep(32'h0000_ffff, "books of lanes in step");
    report_case("two pairs of lanes walking the banks in step", errors_before);
  endtask

  // ==========================================================================
  // prices run
  // ==========================================================================
  task automatic run_prices();
    obr_book books[$];
    obr_book book;
    int      errors_before;

    // full books first, so that a level left over from them would show
    for (int slot = 0; slot < 22; slot++) begin
      books.push_back(full_book(slot));
    end
    rebuild(books, "prices setup", 8000);
    books.delete();

    // reference 1000 with prices 998 to 1002
    errors_before = board.errors;
    book = new(2, 32'd1000);
    book.add(0, 32'd1000, 32'd5, 12'd1);
    book.add(0, 32'd999, 32'd6, 12'd2);
    book.add(0, 32'd998, 32'd7, 12'd3);
    book.add(0, 32'd1001, 32'd8, 12'd4);
    book.add(1, 32'd1000, 32'd9, 12'd5);
    book.add(1, 32'd1001, 32'd10, 12'd6);
    book.add(1, 32'd999, 32'd11, 12'd7);
    book.add(1, 32'd1002, 32'd12, 12'd8);
    book.build();
    books.push_back(book);

    // every level at one price, on each side
    book = new(3, 32'h4000_0000);
    for (int index = 0; index < DEPTH; index++) begin
      book.add_offset(0, 17, random_quantity(), 12'(index + 1));
      book.add_offset(1, -17, random_quantity(), 12'(index + 1));
    end
    book.build();
    books.push_back(book);

    // the ends of the offset range
    book = new(4, 32'h4000_0000);
    book.add_offset(0, -524288, 32'd1, 12'd1);
    book.add_offset(0, 524287, 32'd2, 12'd2);
    book.add_offset(0, 0, 32'd3, 12'd3);
    book.add_offset(1, 524287, 32'd4, 12'd4);
    book.add_offset(1, -524288, 32'd5, 12'd5);
    book.add_offset(1, -1, 32'd6, 12'd6);
    book.build();
    books.push_back(book);

    // random books, narrow spreads give many equal prices
    books.push_back(make_book(0, DEPTH, DEPTH, 40));
    books.push_back(make_book(1, DEPTH, DEPTH, 3));
    for (int slot = 5; slot < 16; slot++) begin
      books.push_back(make_book(slot, rng.range(1, DEPTH), rng.range(1, DEPTH),
                                slot % 3 == 0 ? 8 : 100000));
    end
    host_gap_percent    = 20;
    host_double_percent = 20;
    host_idle_percent   = 5;
    rebuild(books, "prices", 10000);
    sweep(32'h0000_ffff, "books with prices around the reference tick");
    expect_status('0, "no sticky error from in-range books");
    report_case("prices on both sides of the reference tick, equal prices in arrival order",
                errors_before);

    // empty sides and single levels
    errors_before = board.errors;
    books.delete();
    books.push_back(make_book(16, 0, DEPTH, 100));
    books.push_back(make_book(17, DEPTH, 0, 100));
    books.push_back(make_book(18, 0, 0, 100));
    books.push_back(make_book(19, 1, 1, 100));
    books.push_back(make_book(20, 1, 0, 100));
    books.push_back(make_book(21, 0, 1, 100));
    rebuild(books, "empty sides", 6000);
    sweep(32'h003f_0000, "books with empty sides");
    expect_status('0, "no sticky error from empty sides");
    report_case("empty sides and single levels", errors_before);
  endtask

  // ==========================================================================
  // host_errors run
  // ==========================================================================
  task automatic run_host_errors();
    obr_book     books[$];
    obr_book     book;
    obr_book     first;
    obr_book     second;
    obr_item     item;
    int          errors_before;
    int          matched;
    int          cut;
    longint      start;
    logic [31:0] expected;

    // out-of-range levels, one of them carrying the end marker of each side
    errors_before = board.errors;
    book = make_book(9, 10, 0, 100);
    for (int index = 0; index < 6; index++) begin
      book.add_offset(1, rng.range(-100, 100), random_quantity(), random_count());
    end
    book.add_offset(1, 600000, 32'd77, 12'd7);
    book.build();
    books.push_back(book);
    books.push_back(near_full_book(10));
    book = make_book(11, 0, 5, 100);
    book.add_offset(0, -524289, 32'd79, 12'd9);
    for (int index = 0; index < 5; index++) begin
      book.add_offset(0, rng.range(-100, 100), random_quantity(), random_count());
    end
    book.add_offset(0, -600000, 32'd78, 12'd8);
    book.build();
    books.push_back(book);
    book = make_book(12, 3, 3, 100);
    book.add_offset(1, 524288, 32'd80, 12'd10);
    book.add_offset(1, 7, 32'd81, 12'd11);
    book.build();
    books.push_back(book);

    // differences that wrap in 32 bits are still out of range
    book = new(13, 32'hffff_fff0);
    book.add(0, 32'd5, 32'd82, 12'd12);
    book.add(0, 32'hffff_ffee, 32'd83, 12'd13);
    book.add(1, 32'hffff_fff1, 32'd84, 12'd14);
    book.build();
    books.push_back(book);
    book = new(14, 32'd3);
    book.add(0, 32'd2, 32'd85, 12'd15);
    book.add(1, 32'hffff_ffff, 32'd86, 12'd16);
    book.add(1, 32'd4, 32'd87, 12'd17);
    book.build();
    books.push_back(book);

    // Full sides whose last level takes the worst offset in range, so that
    // its sort key is all ones like an empty entry. Whole sorters of dropped
    // levels put empty entries beside it in the merge.
    book = new(8, 32'(rng.range(1 << 21, 1 << 30)));
    for (int index = 0; index < DEPTH; index++) begin
      if (index == DEPTH - 1) begin
        book.add_offset(0, OFFSET_MIN, 32'd88, 12'd18);
        book.add_offset(1, OFFSET_MAX, 32'd89, 12'd19);
        continue;
      end
      if (index < 3 * SORTER_ENTRIES) begin
        book.add_offset(0, rng.chance(50) ? OFFSET_MAX + rng.range(1, 1000)
                                          : OFFSET_MIN - rng.range(1, 1000),
                        random_quantity(), random_count());
      end else begin
        book.add_offset(0, rng.range(-100, 100), random_quantity(), random_count());
      end
      if (index >= SORTER_ENTRIES && index < 3 * SORTER_ENTRIES) begin
        book.add_offset(1, rng.chance(50) ? OFFSET_MAX + rng.range(1, 1000)
                                          : OFFSET_MIN - rng.range(1, 1000),
                        random_quantity(), random_count());
      end else begin
        book.add_offset(1, rng.range(-100, 100), random_quantity(), random_count());
      end
    end
    book.build();
    books.push_back(book);

    books.push_back(near_full_book(9));
    host_gap_percent = 10;
    rebuild(books, "out-of-range levels", 8000);
    sweep(32'h0000_7f00, "books with out-of-range levels");
    expect_status(ST_RANGE, "out-of-range levels set STATUS.RANGE");
    expect_status(ST_RANGE, "STATUS.RANGE stays set when read");
    reg_write_word(REG_STATUS, 32'h0);
    expect_status(ST_RANGE, "writing zero to STATUS clears nothing");
    reg_write_word(REG_STATUS, ST_RESERVED | 32'h40);
    expect_status(ST_RANGE, "reserved STATUS bits read 0 after writing one");
    reg_write_word(REG_STATUS, ST_RANGE);
    expect_status('0, "STATUS.RANGE cleared by writing one");
    report_case("out-of-range record with the end marker closes its side, next book completes",
                errors_before);

    // sides longer than DEPTH
    errors_before = board.errors;
    books.delete();
    books.push_back(make_book(15, DEPTH + 1, DEPTH, 2000));
    books.push_back(make_book(16, DEPTH, DEPTH + 6, 2000));
    rebuild(books, "sides longer than DEPTH", 6000);
    sweep(32'h0001_8000, "books with sides longer than DEPTH");
    expect_status(ST_DEPTH, "a side longer than DEPTH sets STATUS.DEPTH");
    reg_write_word(REG_STATUS, ST_DEPTH);
    expect_status('0, "STATUS.DEPTH cleared");
    report_case("side longer than DEPTH", errors_before);

    // Out-of-range levels count toward the side's DEPTH records. The levels
    // after the DEPTH-th record carry the best prices, so a lane that kept
    // them would show them at level 0.
    errors_before = board.errors;
    books.delete();
    book = new(17, 32'(rng.range(1 << 21, 1 << 30)));
    for (int index = 0; index < DEPTH + 4; index++) begin
      if (index >= DEPTH) begin
        book.add_offset(0, 5000 + index, random_quantity(), random_count());
      end else if (index % 7 == 3) begin
        book.add_offset(0, OFFSET_MAX + rng.range(1, 1000), random_quantity(), random_count());
      end else begin
        book.add_offset(0, rng.range(-100, 100), random_quantity(), random_count());
      end
    end
    for (int index = 0; index < DEPTH + 3; index++) begin
      if (index == DEPTH - 1 || index == DEPTH + 1) begin
        book.add_offset(1, OFFSET_MIN - rng.range(1, 1000), random_quantity(), random_count());
      end else if (index >= DEPTH) begin
        book.add_offset(1, -5000 - index, random_quantity(), random_count());
      end else begin
        book.add_offset(1, rng.range(-100, 100), random_quantity(), random_count());
      end
    end
    book.build();
    books.push_back(book);

    // a bid side whose first DEPTH records are all out of range
    book = new(18, 32'(rng.range(1 << 21, 1 << 30)));
    for (int index = 0; index < DEPTH + 3; index++) begin
      if (index < DEPTH) begin
        book.add_offset(0, rng.chance(50) ? OFFSET_MAX + rng.range(1, 1000)
                                          : OFFSET_MIN - rng.range(1, 1000),
                        random_quantity(), random_count());
      end else begin
        book.add_offset(0, rng.range(-100, 100), random_quantity(), random_count());
      end
    end
    for (int index = 0; index < 5; index++) begin
      book.add_offset(1, rng.range(-100, 100), random_quantity(), random_count());
    end
    book.build();
    books.push_back(book);

    expected = '0;
    foreach (books[index]) begin
      expected |= books[index].depth_error ? ST_DEPTH : '0;
      expected |= books[index].range_error ? ST_RANGE : '0;
    end
    rebuild(books, "out-of-range levels beyond DEPTH", 6000);
    sweep(32'h0006_0000, "books with out-of-range levels among DEPTH records");
    $display("NOTE host_errors: slot 17 keeps %0d bids and %0d asks, slot 18 keeps %0d bids",
             books[0].kept[0], books[0].kept[1], books[1].kept[0]);
    expect_status(expected, "out-of-range levels past DEPTH set STATUS.DEPTH and STATUS.RANGE");
    reg_write_word(REG_STATUS, ST_DEPTH | ST_RANGE);
    expect_status('0, "STATUS.DEPTH and STATUS.RANGE cleared");
    report_case("out-of-range levels count toward a side's DEPTH records", errors_before);

    // a level record for a slot with no open book
    errors_before = board.errors;
    item = new();
    item.add_record(level_record(20, 0, '{price: 32'd50, quantity: 32'd1, count: 12'd1}, 1'b1), null);
    host_items.push_back(item);
    books.delete();
    books.push_back(make_book(21, 4, 4, 100));
    rebuild(books, "orphan record", 4000);
    sweep(32'h0030_0000, "book after an orphan record");
    expect_status(ST_ORPHAN, "orphan record sets STATUS.ORPHAN");
    report_case("orphan level record dropped", errors_before);

    // a header that restarts an open book, in its bid side and in its ask side
    for (int variant = 0; variant < 2; variant++) begin
      errors_before = board.errors;
      first  = full_book(12);
      second = near_full_book(12);
      first.uncertain        = 1'b1;
      second.follows_restart = 1'b1;
      cut  = variant == 0 ? DEPTH / 2 : DEPTH + 1 + 5;
      item = new();
      for (int index = 0; index < cut; index++) begin
        item.add_record(first.records[index], first);
      end
      item.add_book(second);
      host_items.push_back(item);
      host_add_book(near_full_book(13 + variant));
      host_add_book(near_full_book(24 + variant));
      start = cycle;
      wait_quiet("restart", 8000);
      $display("NOTE host_errors: ingress drained %0d cycles after a restarting header", cycle - start);
      sweep(32'h0300_7000, "book after a restart");
      if (variant == 0) begin
        expect_status(ST_ORPHAN | ST_RESTART, "restarting header sets STATUS.RESTART");
        reg_write_word(REG_STATUS, ST_RESTART);
        expect_status(ST_ORPHAN, "writing one clears only STATUS.RESTART");
        reg_write_word(REG_STATUS, ST_ORPHAN);
      end else begin
        expect_status(ST_RESTART, "restarting header sets STATUS.RESTART");
        reg_write_word(REG_STATUS, ST_RESTART);
      end
      expect_status('0, "STATUS cleared");
      report_case(variant == 0 ? "header restarts a book in its bid side"
                               : "header restarts a book in its ask side", errors_before);
    end

    // a header for a fifth open book, a dozen beats into four open books
    errors_before = board.errors;
    books.delete();
    books.push_back(full_book(3));
    books.push_back(full_book(7));
    books.push_back(full_book(11));
    books.push_back(full_book(19));
    books.push_back(full_book(23));
    foreach (books[index]) begin
      books[index].uncertain = 1'b1;
    end
    host_gap_percent = 0;
    for (int index = 0; index < 4; index++) begin
      host_add_book(books[index]);
    end
    start = snap_transfers;
    while (snap_transfers - start < 12) begin
      @(posedge core_clk);
    end
    host_open_limit = 5;
    host_add_book(books[4]);
    start = cycle;
    wait_quiet("fifth open book", 8000);
    $display("NOTE host_errors: ingress drained %0d cycles after a fifth header", cycle - start);
    captured.delete();
    capture_on = 1'b1;
    sweep(slots_of(books), "books around a fifth open book");
    capture_on = 1'b0;
    matched = 0;
    foreach (books[index]) begin
      matched += int'(book_matches(books[index]));
    end
    $display("NOTE host_errors: %0d of 5 books match their prediction after a fifth header", matched);
    if (matched != 4) begin
      fail($sformatf("%0d of 5 books complete after a fifth open book, 4 expected", matched));
    end
    expect_status(ST_OPEN_LIMIT | ST_ORPHAN, "fifth open book sets STATUS.OPEN_LIMIT");
    reg_write_word(REG_STATUS, 32'hffff_ffff);
    expect_status('0, "writing all ones clears every sticky bit");
    host_open_limit = 4;
    foreach (books[index]) begin
      books[index].uncertain = 1'b0;
    end
    rebuild(books, "replay after a fifth open book", 8000);
    sweep(slots_of(books), "replayed books");
    report_case("header for a fifth open book", errors_before);
  endtask

  // ==========================================================================
  // upd_race run
  // ==========================================================================
  // The header goes out in the cycle after the write is transferred, while
  // three other books keep the lanes writing and the consumer holds the
  // word's bank, so the write reaches its bank late. In the last case the
  // write for slot 15 queues behind writes of settled slots to the same
  // bank, which the bank's one updater request at a time lets through only
  // in the consumer's free cycles, so it is still on its way when the lane
  // writes the level.
  task automatic run_upd_race();
    obr_book              books[$];
    obr_book              book;
    int                   errors_before;
    int                   slot;
    int                   side;
    int                   level;
    logic [ADDR_BITS-1:0] target;
    upd_request_t         request;
    int                   levels[40];
    int                   waits[4];

    for (int index = 0; index < 8; index++) begin
      books.push_back(near_full_book(index));
    end
    rebuild(books, "upd_race setup", 6000);
    levels = '{default: 0};
    levels[0:7] = '{0, 1, 17, DEPTH - 1, 0, 5, 2, DEPTH / 2};
    waits = '{50, 58, 60, 62};

    for (int index = 0; index < 40; index++) begin
      errors_before = board.errors;
      slot   = index < 8 ? index : 15;
      side   = index < 8 ? index % 2 : 0;
      level  = levels[index];
      if (index < 4) begin
        book = full_book(slot);
      end else if (index < 8) begin
        book = make_book(slot, side == 0 ? 0 : DEPTH, 8, 100);
      end else begin
        book = make_book(slot, 1, 8, 100);
      end
      target = level_address(slot, side, level);

      if (index < 8) begin
        for (int other = 0; other < 3; other++) begin
          host_add_book(full_book(8 + 3 * index + other));
        end
        while (busy_mask == '0) begin
          @(posedge core_clk);
        end
        cycles(DEPTH + 10);
      end else begin
        // Writes to a settled slot in another bank move the in-flight
        // queue's write index on by one a repeat, so that the write for
        // slot 15 sits in each of its eight entries in turn, after each of
        // four waits. Whether the write is still on its way when the lane
        // writes the level depends on the exact cycle.
        for (int shift = 0; shift < (index - 8) % 8; shift++) begin
          request.write        = 1'b1;
          request.address      = level_address(0, 0, 5);
          request.data         = random_word();
          request.obey         = 1'b1;
          request.racing       = 1'b0;
          request.release_host = 1'b0;
          upd_script.push_back(request);
        end
        wait_updater_idle();

        // lane writes backed up behind the consumer
        cons_random_slots = 32'hffff_ff00;
        cons_poll_bank    = bank_of_address(target);
        for (int other = 0; other < 3; other++) begin
          host_add_book(full_book(16 + other));
        end
        while (host_items.size() != 0 || open_streams() >= host_open_limit) begin
          @(posedge core_clk);
        end
        cycles(waits[(index - 8) / 8]);
      end

      cons_random_slots = 32'hffff_ff00;
      cons_poll_bank    = bank_of_address(target);
      host_hold_open    = 1'b1;
      host_add_book(book);
      // queue ahead on the same bank
      if (index >= 8) begin
        for (int ahead = 0; ahead < 5; ahead++) begin
          request.write        = 1'b1;
          request.address      = address_in_bank(bank_of_address(target), ahead, 0);
          request.data         = random_word();
          request.obey         = 1'b1;
          request.racing       = 1'b0;
          request.release_host = 1'b0;
          upd_script.push_back(request);
        end
      end
      request.write        = 1'b1;
      request.address      = target;
      request.data         = random_word();
      request.obey         = 1'b1;
      request.racing       = 1'b0;
      request.release_host = 1'b1;
      upd_script.push_back(request);
      while (host_hold_open) begin
        @(posedge core_clk);
      end
      while (header_at[slot] < last_release_edge) begin
        @(posedge core_clk);
      end
      $display("NOTE upd_race: write to %03h at %0d, header of slot %0d accepted at %0d",
               target, last_release_edge, slot, header_at[slot]);
      cycles(20);
      cons_poll_bank = -1;
      wait_quiet("upd_race", 8000);
      captured.delete();
      capture_on = 1'b1;
      sweep(32'h1 << slot, $sformatf("slot %0d after an early write", slot));
      capture_on = 1'b0;
      if (captured[int'(target)] !== book.word(side, level)) begin
        fail($sformatf("word %03h holds %016h after the rebuild, the rebuilt level is %016h",
                       target, captured[int'(target)], book.word(side, level)));
      end
      report_case($sformatf("updater write to %03h just before its header, consumer on bank %0d",
                            target, bank_of_address(target)), errors_before);
    end
  endtask

  // ==========================================================================
  // upd_stream run
  // ==========================================================================
  // The updater sends one request to slot 13 at every gap of a few edges.
  // About 100 edges later a book of slot 13 arrives, then six books of the
  // next slots. The stream keeps the updater rule, pausing from B + 3 until
  // the busy bit falls, and the header waits only for the requests
  // transferred before its claim.
  task automatic run_upd_stream();
    int gap_low[6];
    int gap_high[6];
    gap_low  = '{5, 3, 4, 6, 8, 1};
    gap_high = '{5, 3, 4, 6, 8, 7};
    for (int round = 0; round < 6; round++) begin
      stream_round(gap_low[round], gap_high[round]);
    end
  endtask

  task automatic stream_round(input int gap_low, input int gap_high);
    obr_book     books[$];
    string       label;
    int          errors_before;
    int          done_before;
    longint      start;
    longint      header;
    logic [31:0] held_before;
    logic [31:0] held_after;

    label = (gap_low == gap_high) ? $sformatf("a request every %0d edges", gap_low)
                                  : $sformatf("gaps of %0d to %0d edges", gap_low, gap_high);
    errors_before = board.errors;
    books.push_back(make_book(STREAM_SLOT, 10, 10, 500));
    for (int slot = STREAM_SLOT + 1; slot < STREAM_SLOT + 7; slot++) begin
      books.push_back(make_book(slot, rng.range(1, DEPTH), rng.range(1, DEPTH), 500));
    end
    reg_read(REG_UPD_HELD, held_before);
    board.held_minimum = 0;
    board.held_maximum = 0;
    snap_wait_longest  = 0;
    done_before        = board.books_completed;

    // stream from edge E, the book of slot 13 at about E + 100
    start           = cycle + 1;
    stream_gap_low  = gap_low;
    stream_gap_high = gap_high;
    stream_next     = start;
    stream_sent     = 0;
    stream_slot     = STREAM_SLOT;
    cycles(100);
    host_add_book(books[0]);
    while (header_at[STREAM_SLOT] == NEVER || header_at[STREAM_SLOT] < start) begin
      @(posedge core_clk);
    end
    header = header_at[STREAM_SLOT];
    for (int index = 1; index < books.size(); index++) begin
      host_add_book(books[index]);
    end

    // claim within the bound, else the stream stops to let the header go
    while (!(busy_rise_at[STREAM_SLOT] != NEVER && busy_rise_at[STREAM_SLOT] > header)
           && cycle < header + CLAIM_BOUND) begin
      @(posedge core_clk);
    end
    if (busy_rise_at[STREAM_SLOT] != NEVER && busy_rise_at[STREAM_SLOT] > header) begin
      $display("NOTE upd_stream: %s, header beat at %0d, busy_mask[%0d] sampled high at %0d, %0d requests sent",
               label, header, STREAM_SLOT, busy_rise_at[STREAM_SLOT], stream_sent);
    end else begin
      fail($sformatf("busy_mask[%0d] still low %0d edges after its header's beat at %0d, with %s (%0d requests sent)",
                     STREAM_SLOT, CLAIM_BOUND, header, label, stream_sent));
      stream_slot = -1;
    end

    // the stream runs on past the seven rebuilds
    while (board.books_completed - done_before < books.size() && cycle < header + 4000) begin
      @(posedge core_clk);
    end
    if (board.books_completed - done_before < books.size()) begin
      fail($sformatf("%0d of %0d books rebuilt 4000 edges after the header of slot %0d",
                     board.books_completed - done_before, books.size(), STREAM_SLOT));
    end
    cycles(100);
    stream_slot = -1;
    updater_read(level_address(STREAM_SLOT, 0, 0));
    wait_quiet("upd_stream", 8000);

    // contents, held requests and snapshot flow
    reg_read(REG_UPD_HELD, held_after);
    if (int'(held_after - held_before) < board.held_minimum
        || int'(held_after - held_before) > board.held_maximum) begin
      fail($sformatf("UPD_HELD rose by %0d, expected %0d to %0d", held_after - held_before,
                     board.held_minimum, board.held_maximum));
    end
    captured.delete();
    capture_on = 1'b1;
    sweep(32'h7f << STREAM_SLOT, $sformatf("books rebuilt beside a stream with %s", label));
    capture_on = 1'b0;
    for (int index = 1; index < books.size(); index++) begin
      if (!book_matches(books[index])) begin
        fail($sformatf("book of slot %0d read back wrong", books[index].slot));
      end
    end
    $display("NOTE upd_stream: %s, %0d requests held, snap_ready low for at most %0d edges in a row",
             label, held_after - held_before, snap_wait_longest);
    if (snap_wait_longest > SNAP_BOUND) begin
      fail($sformatf("snap_ready low for %0d edges in a row with a beat offered, %0d allowed",
                     snap_wait_longest, SNAP_BOUND));
    end
    report_case($sformatf("header of slot %0d claimed beside a stream with %s, seven books rebuilt",
                          STREAM_SLOT, label), errors_before);
  endtask

  // ==========================================================================
  // race_fill run
  // ==========================================================================
  // Eight one-level books fill both places of all four lanes, each header
  // raced by four reads of its slot at the claim edge C and at B, B + 1 and
  // B + 2. A header's beat enters an idle decoder, which claims it at the
  // next edge, so the reads follow the beat from the next edge on. With the
  // 32 racing reads held, reads of idle slots must still be taken at once.
  // Two more headers then have to wait while eight books are busy.
  task automatic send_header_beat(input obr_book book);
    obr_item item;
    longint  earlier;
    earlier = header_at[book.slot];
    item    = new();
    item.add_record(book.records[0], book);
    host_items.push_back(item);
    while (header_at[book.slot] == earlier) begin
      @(posedge core_clk);
    end
    item = new();
    for (int index = 1; index < book.records.size(); index++) begin
      item.add_record(book.records[index], book);
    end
    host_items.push_back(item);
  endtask

  function automatic bit answered(logic [ADDR_BITS-1:0] address);
    return upd_return_edge.exists(int'(address))
           && upd_return_edge[int'(address)] >= upd_sent_edge[int'(address)];
  endfunction

  task automatic run_race_fill();
    obr_book              books[$];
    obr_book              book;
    int                   order[10];
    logic [SLOTS-1:0]     raced;
    logic [SLOTS-1:0]     idle;
    logic [ADDR_BITS-1:0] address;
    logic [31:0]          held_before;
    logic [31:0]          held_after;
    int                   errors_before;
    int                   in_window;
    int                   idle_reads;
    int                   eight_busy_reads;
    longint               latency;
    longint               slowest;
    longint               rise;
    int                   bank;

    order  = '{20, 25, 30, 3, 8, 13, 18, 23, 28, 11};
    raced  = '0;
    idle   = '1;
    foreach (order[index]) begin
      book = new(order[index], 32'(rng.range(1 << 21, 1 << 30)));
      book.add_offset(0, rng.range(-500, 500), random_quantity(), random_count());
      book.build();
      books.push_back(book);
      idle[order[index]] = 1'b0;
      if (index < 2 * LANES) begin
        raced[order[index]] = 1'b1;
      end
    end

    // known words under the racing reads and in the idle slots
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int level = 0; level < 4; level++) begin
        updater_write(level_address(slot, 0, level), random_word());
        updater_write(level_address(slot, 1, level), random_word());
      end
    end
    wait_updater_idle();
    cycles(40);
    reg_write_word(REG_STATUS, ST_HOLD_FULL);
    expect_status('0, "STATUS clear before the racing reads");
    reg_read(REG_UPD_HELD, held_before);

    // eight headers 8 edges apart, each raced, then a ninth and a tenth
    errors_before       = board.errors;
    ready_limit_on      = 1'b1;
    host_double_percent = 100;
    cons_poll_bank      = 5;
    cons_random_slots   = idle;
    for (int index = 0; index < 2 * LANES; index++) begin
      burst_armed[order[index]] = 1'b1;
      send_header_beat(books[index]);
      while (cycle < header_at[order[index]] + 7) begin
        @(posedge core_clk);
      end
    end
    send_header_beat(books[8]);
    send_header_beat(books[9]);
    while (burst_left.sum() != 0 || upd_pending) begin
      @(posedge core_clk);
    end

    // reads of idle slots, one at a time, while the first eight books are busy
    idle_reads       = 0;
    eight_busy_reads = 0;
    slowest          = 0;
    while ((busy_mask & raced) != '0) begin
      bank    = (cons_poll_bank + rng.range(1, 15)) % 16;
      address = address_in_bank(bank, pick_slot(idle), rng.range(0, 1));
      updater_read(address);
      while (upd_script.size() != 0 || upd_pending) begin
        @(posedge core_clk);
      end
      if ((busy_mask & raced) == raced) begin
        eight_busy_reads++;
      end
      if (upd_wait != 0) begin
        fail($sformatf("read of idle slot %0d taken %0d edges after it was offered",
                       slot_of(address), upd_wait));
      end
      while (!answered(address) && cycle < upd_sent_edge[int'(address)] + 400) begin
        @(posedge core_clk);
      end
      if (!answered(address)) begin
        fail($sformatf("read of idle slot %0d sent at %0d not answered within 400 edges",
                       slot_of(address), upd_sent_edge[int'(address)]));
        break;
      end
      latency = upd_return_edge[int'(address)] - upd_sent_edge[int'(address)];
      slowest = latency > slowest ? latency : slowest;
      idle_reads++;
    end
    stop_traffic();
    wait_quiet("race_fill", 8000);
    ready_limit_on = 1'b0;
    $display("NOTE race_fill: at most %0d books busy at once, %0d edges with more than %0d, %0d edges with upd_ready low",
             busy_peak, busy_over_edges, BUSY_LIMIT, ready_low_edges);
    $display("NOTE race_fill: %0d reads of idle slots, %0d of them with the eight raced books busy, slowest %0d edges, %0d racing reads withdrawn",
             idle_reads, eight_busy_reads, slowest, upd_withdrawn);

    // four racing reads of each book, from C to B + 2
    for (int index = 0; index < 2 * LANES; index++) begin
      rise      = busy_rise_at[order[index]];
      in_window = 0;
      foreach (racing_edges[order[index]][transfer]) begin
        if (racing_edges[order[index]][transfer] >= rise - 2
            && racing_edges[order[index]][transfer] <= rise + 1) begin
          in_window++;
        end
      end
      $display("NOTE race_fill: slot %0d, header beat at %0d, claim at %0d, racing reads at%s",
               order[index], header_at[order[index]], rise - 2,
               edge_list(racing_edges[order[index]]));
      if (in_window != 4 || racing_edges[order[index]].size() != 4) begin
        fail($sformatf("slot %0d: %0d racing reads transferred, %0d of them from C to B + 2 (%0d to %0d), 4 intended",
                       order[index], racing_edges[order[index]].size(), in_window, rise - 2, rise + 1));
      end
    end
    if (busy_peak < 2 * LANES) begin
      fail($sformatf("at most %0d books were busy at once, %0d intended", busy_peak, 2 * LANES));
    end
    if (eight_busy_reads == 0) begin
      fail("no read of an idle slot was made while the eight raced books were busy");
    end
    reg_read(REG_UPD_HELD, held_after);
    if (held_after - held_before != 32'(4 * 2 * LANES)) begin
      fail($sformatf("UPD_HELD rose by %0d, %0d racing reads were sent", held_after - held_before,
                     4 * 2 * LANES));
    end
    expect_status('0, "STATUS.HOLD_FULL clear after 32 racing reads");
    captured.delete();
    capture_on = 1'b1;
    sweep(~idle, "ten books after the racing reads");
    capture_on = 1'b0;
    foreach (books[index]) begin
      if (!book_matches(books[index])) begin
        fail($sformatf("book of slot %0d read back wrong", books[index].slot));
      end
    end
    report_case("eight books raced over C to B + 2, idle slots taken at once, at most eight busy",
                errors_before);
  endtask

  // ==========================================================================
  // core_reset run
  // ==========================================================================
  task automatic run_core_reset();
    obr_book              books[$];
    obr_book              replay[$];
    int                   errors_before;
    logic [ADDR_BITS-1:0] settled;
    upd_request_t         request;
    int                   unique_book;
    obr_book              book;
    obr_item              item;

    for (int slot = 16; slot < 24; slot++) begin
      books.push_back(near_full_book(slot));
    end
    rebuild(books, "core_reset setup", 6000);
    settled = level_address(17, 0, 3);

    // rebuilds, held requests and reads in flight
    errors_before = board.errors;
    books.delete();
    for (int slot = 0; slot < 8; slot++) begin
      books.push_back(near_full_book(slot));
    end
    upd_random_percent  = 40;
    upd_random_slots    = 32'h00ff_0000;
    cons_random_percent = 40;
    cons_random_slots   = '1;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (busy_mask == '0) begin
      @(posedge core_clk);
    end
    cycles(30);
    for (int index = 0; index < 4; index++) begin
      request.write        = 1'b0;
      request.address      = level_address(pick_slot(busy_mask), 0, index);
      request.data         = '0;
      request.obey         = 1'b0;
      request.racing       = 1'b0;
      request.release_host = 1'b0;
      upd_script.push_back(request);
    end
    cycles(10);
    lost_books.delete();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    cycles(RESET_GRACE + 2);
    host_abort();

    // register read made while the core is in reset
    background_done = 1'b0;
    fork
      begin
        reg_read(REG_INFO, background_data);
        background_done = 1'b1;
      end
    join_none
    cycles(30);

    // offers in place for edge R+4, consumer reads at R+3 and R+4
    stop_traffic();
    upd_script.delete();
    request.write        = 1'b0;
    request.address      = settled;
    request.data         = '0;
    request.obey         = 1'b0;
    request.racing       = 1'b0;
    request.release_host = 1'b0;
    upd_script.push_back(request);
    exit_reads.push_back(settled);
    exit_reads.push_back(level_address(18, 1, 0));
    foreach (lost_books[index]) begin
      unique_book = 1;
      foreach (replay[other]) begin
        if (replay[other] == lost_books[index]) begin
          unique_book = 0;
        end
      end
      if (unique_book) begin
        replay.push_back(lost_books[index]);
      end
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    foreach (replay[index]) begin
      host_add_book(replay[index]);
    end
    while (!background_done) begin
      @(posedge core_clk);
    end
    if (reg_ack_time <= core_exit_time) begin
      fail("register read made during core reset acknowledged before the core left reset");
    end
    if (background_data !== {8'd0, 8'd16, 8'd4, 8'(DEPTH)}) begin
      fail($sformatf("INFO read during core reset returned %08h", background_data));
    end
    $display("NOTE core_reset: R = %0d, first snapshot beat at %0d, first updater request at %0d",
             reset_high_edge, first_snap_after_reset, first_upd_after_reset);
    if (first_snap_after_reset != reset_high_edge + 4) begin
      fail($sformatf("first snapshot beat after core reset taken at %0d, R+4 is %0d",
                     first_snap_after_reset, reset_high_edge + 4));
    end
    if (first_upd_after_reset != reset_high_edge + 4) begin
      fail($sformatf("first updater request after core reset taken at %0d, R+4 is %0d",
                     first_upd_after_reset, reset_high_edge + 4));
    end
    expect_status('0, "STATUS after core reset");
    expect_register(REG_CONTROL, 32'h3, "CONTROL after core reset");
    wait_quiet("core reset replay", 10000);
    expect_register(REG_BOOKS_DONE, 32'(board.books_completed - books_at_exit),
                    "BOOKS_DONE counts from the core reset");
    expect_register(REG_RECORDS, 32'(records_accepted), "RECORDS counts from the core reset");
    $display("NOTE core_reset: %0d books replayed after the core reset", replay.size());
    sweep(32'h00ff_00ff, "books after a core reset");
    report_case("core reset alone in mid-traffic, bank kept, accesses at R+4", errors_before);

    // register write made during a core reset, acknowledged after it
    errors_before = board.errors;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    cycles(RESET_GRACE + 4);
    background_done = 1'b0;
    fork
      begin
        reg_write_word(REG_CONTROL, 32'h2);
        background_done = 1'b1;
      end
    join_none
    cycles(40);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    while (!background_done) begin
      @(posedge core_clk);
    end
    if (reg_ack_time <= core_exit_time) begin
      fail("register write during core reset acknowledged before the core left reset");
    end
    expect_register(REG_CONTROL, 32'h2, "CONTROL written during core reset");
    books.delete();
    books.push_back(make_book(30, 3, 3, 100));
    host_add_book(books[0]);
    cycles(100);
    if (first_snap_after_reset != NEVER) begin
      fail("snapshot beat taken with SNAP_ENABLE low");
    end
    reg_write_word(REG_CONTROL, 32'h3);
    wait_quiet("after SNAP_ENABLE", 4000);
    sweep(32'h4000_0000, "book after SNAP_ENABLE returns");
    report_case("register write during core reset made after it", errors_before);

    // Every lane holds an open bid side in its sorters, and no insert is in
    // progress when the reset comes, so only the reset can empty them. The
    // lost levels beat every level of the books that follow.
    errors_before = board.errors;
    for (int slot = 24; slot < 28; slot++) begin
      book = new(slot, 32'(rng.range(1 << 21, 1 << 30)));
      for (int index = 0; index < DEPTH; index++) begin
        book.add_offset(0, 400000 + rng.range(0, 1000), random_quantity(), random_count());
      end
      book.add_offset(1, 5, 32'd1, 12'd1);
      book.build();
      book.uncertain = 1'b1;
      item = new();
      for (int index = 0; index <= DEPTH - SORTER_ENTRIES / 2; index++) begin
        item.add_record(book.records[index], book);
      end
      host_items.push_back(item);
    end
    while (!host_idle()) begin
      @(posedge core_clk);
    end
    cycles(40);
    if (busy_mask[27:24] != 4'hf) begin
      fail($sformatf("busy_mask %08h with four open books in slots 24 to 27", busy_mask));
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    cycles(RESET_GRACE + 10);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    lost_books.delete();
    books.delete();
    for (int slot = 24; slot < 28; slot++) begin
      books.push_back(make_book(slot, rng.range(1, SORTER_ENTRIES), rng.range(1, SORTER_ENTRIES), 100));
    end
    rebuild(books, "books after a reset with open sides", 4000);
    sweep(32'h0f00_0000, "books after a reset with open sides");
    expect_status('0, "STATUS after a reset with open sides");
    report_case("core reset with levels in every sorter, short books after it", errors_before);
  endtask

  // ==========================================================================
  // reg_reset run
  // ==========================================================================
  task automatic run_reg_reset();
    obr_book      books[$];
    int           errors_before;
    logic [31:0]  data;
    logic [31:0]  busy_and;
    logic [31:0]  busy_or;
    logic [31:0]  done_before;
    upd_request_t request;
    int           transfers;
    int           waited;
    int           next_slot;

    // identity, reset values, unlisted addresses and read-only registers
    errors_before = board.errors;
    expect_register(REG_INFO, {8'd0, 8'd16, 8'd4, 8'(DEPTH)}, "INFO");
    expect_register(REG_CONTROL, 32'h3, "CONTROL reset value");
    expect_status('0, "STATUS reset value");
    expect_register(REG_BOOKS_DONE, '0, "BOOKS_DONE reset value");
    expect_register(REG_RECORDS, '0, "RECORDS reset value");
    expect_register(REG_UPD_HELD, '0, "UPD_HELD reset value");
    expect_register(REG_BUSY, '0, "BUSY reset value");
    for (int address = 7; address < 256; address += 31) begin
      reg_write_word(8'(address), 32'hffff_ffff);
      expect_register(8'(address), '0, "unlisted address");
    end
    reg_write_word(REG_INFO, 32'h0);
    expect_register(REG_INFO, {8'd0, 8'd16, 8'd4, 8'(DEPTH)}, "INFO ignores writes");
    reg_write_word(REG_BUSY, 32'hffff_ffff);
    expect_register(REG_BUSY, '0, "BUSY ignores writes");
    reg_write_word(REG_BOOKS_DONE, 32'h55);
    expect_register(REG_BOOKS_DONE, '0, "BOOKS_DONE ignores writes");
    expect_register(REG_CONTROL, 32'h3, "CONTROL after writes elsewhere");
    report_case("register identity, reset values, unlisted addresses", errors_before);

    // counters, and BUSY against busy_mask during the read
    errors_before = board.errors;
    for (int slot = 0; slot < 8; slot++) begin
      books.push_back(full_book(slot));
    end
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (busy_mask == '0) begin
      @(posedge core_clk);
    end
    busy_and        = busy_mask;
    busy_or         = busy_mask;
    background_done = 1'b0;
    fork
      begin
        reg_read(REG_BUSY, background_data);
        background_done = 1'b1;
      end
    join_none
    while (!background_done) begin
      @(posedge core_clk);
      busy_and &= busy_mask;
      busy_or  |= busy_mask;
    end
    data = background_data;
    if ((data & ~busy_or) != 0 || (busy_and & ~data) != 0) begin
      fail($sformatf("BUSY reads %08h while busy_mask moved between %08h and %08h", data,
                     busy_and, busy_or));
    end
    board.held_minimum = 0;
    board.held_maximum = 0;
    for (int index = 0; index < 6; index++) begin
      request.write        = index % 2;
      request.address      = level_address(pick_slot(busy_mask), 0, index);
      request.data         = random_word();
      request.obey         = 1'b0;
      request.racing       = 1'b0;
      request.release_host = 1'b0;
      upd_script.push_back(request);
    end
    wait_quiet("counters", 8000);
    expect_register(REG_BOOKS_DONE, 32'd8, "BOOKS_DONE counts rebuilt books");
    expect_register(REG_RECORDS, 32'(records_accepted), "RECORDS counts accepted records");
    reg_read(REG_UPD_HELD, data);
    if (int'(data) < board.held_minimum || int'(data) > board.held_maximum) begin
      fail($sformatf("UPD_HELD reads %0d, %0d to %0d requests were held", data,
                     board.held_minimum, board.held_maximum));
    end
    sweep(32'h0000_00ff, "books counted");
    report_case("BUSY, BOOKS_DONE, RECORDS and UPD_HELD", errors_before);

    // short books until BOOKS_DONE passes 1,024
    errors_before = board.errors;
    next_slot     = 0;
    while (board.books_completed < 1030) begin
      if (host_items.size() < 8
          && board.books_completed + host_items.size() + open_streams() < 1030) begin
        host_add_book(make_book(next_slot, rng.range(0, 2), rng.range(0, 2), 100));
        next_slot = (next_slot + 1) % SLOTS;
      end
      @(posedge core_clk);
    end
    wait_quiet("short books", 8000);
    expect_register(REG_BOOKS_DONE, 32'(board.books_completed), "BOOKS_DONE past 1,024");
    expect_register(REG_RECORDS, 32'(records_accepted), "RECORDS after the short books");
    sweep('1, "short books");
    report_case("BOOKS_DONE counts past 1,024", errors_before);

    // CONTROL enables
    errors_before = board.errors;
    reg_write_word(REG_CONTROL, 32'h2);
    expect_register(REG_CONTROL, 32'h2, "CONTROL with SNAP_ENABLE low");
    transfers = snap_transfers;
    books.delete();
    books.push_back(make_book(9, 5, 5, 100));
    host_add_book(books[0]);
    cycles(200);
    if (snap_transfers != transfers) begin
      fail("snapshot beat taken with SNAP_ENABLE low");
    end
    reg_write_word(REG_CONTROL, 32'h1);
    transfers = upd_transfers;
    cycles(20);
    updater_read(level_address(1, 0, 0));
    cycles(200);
    if (upd_transfers != transfers) begin
      fail("updater request taken with UPD_ENABLE low");
    end
    reg_write_word(REG_CONTROL, 32'h3);
    wait_quiet("CONTROL enables", 4000);
    sweep(32'h0000_0200, "book after SNAP_ENABLE");
    report_case("CONTROL SNAP_ENABLE and UPD_ENABLE", errors_before);

    // a sticky bit and counters that the register reset must keep
    errors_before = board.errors;
    books.delete();
    books.push_back(make_book(8, 4, 4, 100));
    books[0].add_offset(1, 700000, 32'd1, 12'd1);
    books[0].build();
    rebuild(books, "sticky bit before register reset", 4000);
    reg_read(REG_BOOKS_DONE, done_before);
    books.delete();
    for (int slot = 10; slot < 18; slot++) begin
      books.push_back(near_full_book(slot));
    end
    upd_random_percent  = 40;
    upd_random_slots    = 32'hff00_0000;
    cons_random_percent = 40;
    cons_random_slots   = '1;
    foreach (books[index]) begin
      host_add_book(books[index]);
    end
    while (busy_mask == '0) begin
      @(posedge core_clk);
    end

    // a read abandoned after its acknowledge
    @(posedge reg_clk);
    reg_start(1'b0, REG_STATUS, '0);
    waited = 0;
    while (!reg_ack && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_rst_n <= 1'b0;
    transfers = snap_transfers + upd_transfers;
    repeat (5) @(posedge reg_clk);
    if (reg_ack) begin
      fail("reg_ack still high after the third reg_clk edge of a register reset");
    end
    reg_req <= 1'b0;

    // a write requested during the reset and dropped before it ends is abandoned
    repeat (2) @(posedge reg_clk);
    reg_start(1'b1, REG_CONTROL, 32'h0);
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        fail("reg_ack high during a register reset");
      end
    end
    reg_req   <= 1'b0;
    reg_write <= 1'b0;

    // a read requested during the reset and held through its end is taken
    repeat (2) @(posedge reg_clk);
    reg_start(1'b0, REG_INFO, '0);
    repeat (2) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    if (snap_transfers + upd_transfers == transfers) begin
      fail("core transfers stopped during a register reset");
    end
    reg_finish(REG_INFO, data);
    if (data !== {8'd0, 8'd16, 8'd4, 8'(DEPTH)}) begin
      fail($sformatf("INFO read held through a register reset returned %08h", data));
    end

    // a second register reset, and a new request in the first cycle after it
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
    if (reg_ack) begin
      fail("reg_ack high after a register reset with no new request");
    end
    reg_start(1'b0, REG_CONTROL, '0);
    reg_finish(REG_CONTROL, data);
    if (data !== 32'h3) begin
      fail($sformatf("CONTROL reads %08h after a register reset, 00000003 expected", data));
    end
    expect_status(ST_RANGE, "STATUS kept through a register reset");
    reg_read(REG_BOOKS_DONE, data);
    if (data < done_before) begin
      fail($sformatf("BOOKS_DONE fell from %0d to %0d across a register reset", done_before, data));
    end
    reg_write_word(REG_STATUS, ST_RANGE);
    stop_traffic();
    wait_quiet("register reset", 10000);
    sweep(32'hff03_ff00, "books rebuilt across a register reset");
    report_case("register reset alone in mid-handshake, access in the first cycle after",
                errors_before);
  endtask

  // ==========================================================================
  // Start, reset and run selection
  // ==========================================================================
  // +test= names one run, or several separated by commas. Each run starts from
  // both resets with a fresh scoreboard, and the k-th of a list (k from 0)
  // takes the seed plus k, so that it repeats its run alone.
  function automatic void clear_bench();
    core_exit_time         = 0;
    books_at_exit          = 0;
    busy_previous          = '0;
    first_beat_edge        = NEVER;
    last_fall_edge         = 0;
    records_accepted       = 0;
    beats_accepted         = 0;
    upd_transfers          = 0;
    snap_transfers         = 0;
    first_snap_after_reset = NEVER;
    first_upd_after_reset  = NEVER;
    responses_while_held   = 0;
    upd_stalled_cycles     = 0;
    consumer_collisions    = 0;
    probe_on               = 1'b0;
    probe_transfers        = 0;
    upd_withdrawn          = 0;
    last_release_edge      = 0;
    probe_full_edge        = NEVER;
    snap_wait              = 0;
    snap_wait_longest      = 0;
    ready_limit_on         = 1'b0;
    busy_peak              = 0;
    busy_over_edges        = 0;
    ready_low_edges        = 0;
    upd_offer_edge         = 0;
    upd_wait               = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy_rise_at[slot] = NEVER;
      busy_fall_at[slot] = NEVER;
      header_at[slot]    = NEVER;
      race_tail[slot]    = 0;
      race_start[slot]   = NEVER;
      race_budget[slot]  = 0;
      burst_from[slot]   = NEVER;
      burst_left[slot]   = 0;
      racing_edges[slot].delete();
    end
    for (int address = 0; address < ALL_WORDS; address++) begin
      last_write_edge[address] = -100;
    end
    foreach (stream_item[index]) begin
      stream_item[index]   = null;
      stream_cursor[index] = 0;
    end
    upd_sent_edge.delete();
    upd_return_edge.delete();
    fence_address.delete();
    captured.delete();
    sampled_words.delete();
    lost_books.delete();
    exit_reads.delete();
    host_items.delete();
    upd_script.delete();
    cons_script.delete();
    cons_expect.delete();

    host_open_limit     = 4;
    host_groups         = 1'b0;
    host_hold_open      = 1'b0;
    host_gap_percent    = 0;
    host_idle_percent   = 0;
    host_double_percent = 0;
    beat_pending        = 1'b0;
    host_slots          = '0;
    upd_pending         = 1'b0;
    upd_random_percent  = 0;
    upd_random_slots    = '0;
    upd_focus_bank      = -1;
    race_headers        = 1'b0;
    race_slots          = '0;
    stream_slot         = -1;
    stream_gap_low      = 1;
    stream_gap_high     = 1;
    stream_next         = NEVER;
    stream_sent         = 0;
    burst_armed         = '0;
    cons_random_percent = 0;
    cons_random_slots   = '0;
    cons_poll_bank      = -1;
    cons_last_bank      = -1;
    cons_run            = 0;
    cons_longest_run    = 0;
    capture_on          = 1'b0;
    sample_record       = 1'b0;
    reg_ack_time        = 0;
    reg_req_previous    = 1'b0;
    reg_ack_previous    = 1'b0;
  endfunction

  function automatic void split_names(input string text, output string names[$]);
    int first;
    names.delete();
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  task automatic select_run(input string name);
    case (name)
      "workload":    run_workload();
      "stalls":      run_stalls();
      "collisions":  run_collisions();
      "poll_limit":  run_poll_limit();
      "four_losses": run_four_losses();
      "late_loss":   run_late_loss();
      "lockstep":    run_lockstep();
      "prices":      run_prices();
      "host_errors": run_host_errors();
      "upd_race":    run_upd_race();
      "upd_stream":  run_upd_stream();
      "race_fill":   run_race_fill();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      default:       fail($sformatf("unknown run %s", name));
    endcase
  endtask

  task automatic finish_run();
    stop_traffic();
    wait_quiet("end of run", 20000);
    if (board.outstanding_reads() != 0) begin
      fail($sformatf("%0d updater reads never answered", board.outstanding_reads()));
    end
    $display("NOTE %0d updater and %0d consumer reads checked, %0d consumer reads of busy books timed only",
             board.checked_updater, board.checked_consumer, board.unchecked_consumer);
    $display("NOTE %0d books rebuilt, %0d cycles", board.books_completed, cycle);
    $display("NOTE at most %0d books busy at once, %0d edges with more than %0d", busy_peak,
             busy_over_edges, BUSY_LIMIT);
  endtask

  initial begin
    string list;
    string names[$];
    int    errors;

    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    split_names(list, names);

    // inputs idle, both resets asserted
    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    snap_valid  = 1'b0;
    snap_data   = '0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    upd_valid   = 1'b0;
    upd_write   = 1'b0;
    upd_addr    = '0;
    upd_wdata   = '0;
    cons_valid  = 1'b0;
    cons_addr   = '0;

    cycle           = 0;
    checking        = 1'b0;
    in_core_reset   = 1'b1;
    reset_low_edge  = 1;
    reset_high_edge = NEVER;
    errors          = 0;

    foreach (names[index]) begin
      // Both resets again, with the ports idle. The reset monitor takes the
      // edge that samples core_rst_n low, as for a reset in mid-run.
      if (index > 0) begin
        @(posedge core_clk);
        checking    = 1'b0;
        snap_valid <= 1'b0;
        upd_valid  <= 1'b0;
        cons_valid <= 1'b0;
        reg_req    <= 1'b0;
        core_rst_n <= 1'b0;
        reg_rst_n  <= 1'b0;
        repeat (2) @(posedge core_clk);
      end

      test_name       = names[index];
      rng             = new(seed + index);
      board           = new();
      watchdog_cycles = cycle + 60000;
      clear_bench();
      $display("NOTE run %s, seed %0d, DEPTH %0d, core_clk %0.3f ns", test_name, seed + index,
               DEPTH, core_period_ns);
      repeat (6) @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      repeat (20) @(posedge core_clk);
      core_rst_n <= 1'b1;
      while (!checking) begin
        @(posedge core_clk);
      end

      select_run(test_name);
      finish_run();
      errors += board.errors;
    end

    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
