// ============================================================================
// obr_model_pkg.sv
// Reference model and scoreboard of obr_engine
// ============================================================================

package obr_model_pkg;

  import obr_pkg::*;

  // ==========================================================================
  // Constants and helpers
  // ==========================================================================
  localparam longint NEVER      = 64'sh7fff_ffff_ffff_ffff;
  localparam longint OFFSET_MIN = -524288;
  localparam longint OFFSET_MAX = 524287;
  localparam int     SLOT_WORDS = 128;
  localparam int     ALL_WORDS  = SLOTS * SLOT_WORDS;

  function automatic logic [ADDR_BITS-1:0] level_address(int slot, int side, int level);
    logic [SLOT_BITS-1:0]  slot_field;
    logic [LEVEL_BITS-1:0] level_field;
    slot_field  = slot[SLOT_BITS-1:0];
    level_field = level[LEVEL_BITS-1:0];
    return {slot_field, side[0], level_field};
  endfunction

  function automatic int slot_of(logic [ADDR_BITS-1:0] address);
    return int'(address[11:7]);
  endfunction

  function automatic int level_of(logic [ADDR_BITS-1:0] address);
    return int'(address[5:0]);
  endfunction

  function automatic int bank_of_address(logic [ADDR_BITS-1:0] address);
    return int'(bank_of(address[11:7], address[6], address[5:0]));
  endfunction

  function automatic logic [WORD_BITS-1:0] level_word(longint offset, logic [31:0] quantity,
                                                      logic [11:0] count);
    logic [19:0] offset_field;
    offset_field = offset[19:0];
    return {offset_field, quantity, count};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own xorshift generator, so that a seed gives the same stimulus on every
  // simulator and is not disturbed by gate-level runs that reseed $urandom.
  class obr_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, seed} * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = bit'(1) + 32'(high - low);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Snapshot records
  // ==========================================================================
  typedef struct {
    logic [31:0] price;
    logic [31:0] quantity;
    logic [11:0] count;
  } level_t;

  function automatic bit [REC_BITS-1:0] header_record(int slot, logic [31:0] reference);
    bit [REC_BITS-1:0] record;
    record = '0;
    record[REC_VALID]                   = 1'b1;
    record[REC_HEADER]                  = 1'b1;
    record[REC_SLOT_MSB:REC_SLOT_LSB]   = slot[SLOT_BITS-1:0];
    record[REC_PRICE_MSB:REC_PRICE_LSB] = reference;
    return record;
  endfunction

  function automatic bit [REC_BITS-1:0] level_record(int slot, int side, level_t level, bit last);
    bit [REC_BITS-1:0] record;
    record = '0;
    record[REC_VALID]                   = 1'b1;
    record[REC_SLOT_MSB:REC_SLOT_LSB]   = slot[SLOT_BITS-1:0];
    record[REC_SIDE]                    = side[0];
    record[REC_END]                     = last;
    record[REC_PRICE_MSB:REC_PRICE_LSB] = level.price;
    record[REC_QTY_MSB:REC_QTY_LSB]     = level.quantity;
    record[REC_COUNT_MSB:REC_COUNT_LSB] = level.count;
    return record;
  endfunction

  function automatic bit [REC_BITS-1:0] empty_record(int slot, int side);
    bit [REC_BITS-1:0] record;
    record = '0;
    record[REC_VALID]                 = 1'b1;
    record[REC_EMPTY]                 = 1'b1;
    record[REC_END]                   = 1'b1;
    record[REC_SLOT_MSB:REC_SLOT_LSB] = slot[SLOT_BITS-1:0];
    record[REC_SIDE]                  = side[0];
    return record;
  endfunction

  // ==========================================================================
  // One book: its records and its predicted sides
  // ==========================================================================
  class obr_book;
    int                  slot;
    logic [31:0]         reference;
    level_t              levels[2][$];
    bit [REC_BITS-1:0]   records[$];
    logic [WORD_BITS-1:0] words[2][DEPTH];
    int                  kept[2];
    bit                  range_error;
    bit                  depth_error;
    bit                  uncertain;
    bit                  follows_restart;
    string               label;

    function new(int slot, logic [31:0] reference);
      this.slot      = slot;
      this.reference = reference;
      label          = $sformatf("slot %0d", slot);
    endfunction

    function void add(int side, logic [31:0] price, logic [31:0] quantity, logic [11:0] count);
      level_t level;
      level.price    = price;
      level.quantity = quantity;
      level.count    = count;
      levels[side].push_back(level);
    endfunction

    function void add_offset(int side, longint offset, logic [31:0] quantity, logic [11:0] count);
      longint price;
      price = longint'({32'd0, reference}) + offset;
      add(side, price[31:0], quantity, count);
    endfunction

    function void build();
      records.delete();
      records.push_back(header_record(slot, reference));
      for (int side = 0; side < 2; side++) begin
        if (levels[side].size() == 0) begin
          records.push_back(empty_record(slot, side));
        end
        foreach (levels[side][index]) begin
          records.push_back(level_record(slot, side, levels[side][index],
                                         index == levels[side].size() - 1));
        end
      end
      predict();
    endfunction

    // Stable insertion sort of the kept levels, best price first. Levels
    // dropped for their offset still count toward the side's DEPTH records.
    function void predict();
      longint offsets[$];
      int     arrival[$];
      longint offset;
      range_error = 0;
      depth_error = 0;
      for (int side = 0; side < 2; side++) begin
        offsets.delete();
        arrival.delete();
        foreach (levels[side][index]) begin
          offset = longint'({32'd0, levels[side][index].price}) - longint'({32'd0, reference});
          if (index >= DEPTH) begin
            depth_error = 1;
          end else if (offset < OFFSET_MIN || offset > OFFSET_MAX) begin
            range_error = 1;
          end else begin
            int place;
            place = offsets.size();
            while (place > 0 && better(side, offset, offsets[place-1])) begin
              place--;
            end
            offsets.insert(place, offset);
            arrival.insert(place, index);
          end
        end
        kept[side] = offsets.size();
        for (int level = 0; level < DEPTH; level++) begin
          if (level < offsets.size()) begin
            words[side][level] = level_word(offsets[level],
                                            levels[side][arrival[level]].quantity,
                                            levels[side][arrival[level]].count);
          end else begin
            words[side][level] = '0;
          end
        end
      end
    endfunction

    static function bit better(int side, longint candidate, longint stored);
      return (side == 1) ? (candidate < stored) : (candidate > stored);
    endfunction

    function logic [WORD_BITS-1:0] word(int side, int level);
      return (level < DEPTH) ? words[side][level] : '0;
    endfunction

  endclass

  // ==========================================================================
  // Records of one or more books as the host replay buffer sends them
  // ==========================================================================
  class obr_item;
    bit [REC_BITS-1:0] records[$];
    obr_book           owners[$];
    bit [SLOTS-1:0]    slots;

    function void add_book(obr_book book);
      foreach (book.records[index]) begin
        add_record(book.records[index], book);
      end
    endfunction

    function void add_record(bit [REC_BITS-1:0] record, obr_book owner);
      records.push_back(record);
      owners.push_back(owner);
      slots[record[REC_SLOT_MSB:REC_SLOT_LSB]] = 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Updater requests made around one rebuild of a slot
  // ==========================================================================
  typedef struct {
    bit                   write;
    logic [ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0] data;
    longint               edge_number;
    int                   serial;
    bit                   race;
    int                   race_index;
  } upd_op_t;

  // A racing request is transferred after its slot's header is accepted but
  // before busy_mask shows the slot busy. World c puts the first c racing
  // requests before the rebuild and the rest after it. Every world stays
  // open until busy_mask is seen high, which fixes the claim edge and so
  // leaves exactly one.
  class obr_group;
    int                   slot;
    obr_book              book;
    logic [WORD_BITS-1:0] pre_value[SLOT_WORDS];
    bit                   pre_known[SLOT_WORDS];
    upd_op_t              ops[$];
    int                   races;
    bit                   viable[$];
    bit                   fallen;
    longint               fall_edge;

    function new(int slot, obr_book book);
      this.slot = slot;
      this.book = book;
      races     = 0;
      viable.push_back(1'b1);
      fallen    = 0;
      fall_edge = NEVER;
    endfunction

    function void add(upd_op_t op);
      if (op.race) begin
        op.race_index = races;
        races++;
        viable.push_back(viable[races-1]);
      end
      ops.push_back(op);
    endfunction

    function bit before_rebuild(int index, int world);
      return ops[index].race && ops[index].race_index < world;
    endfunction

    function void rebuilt(int word_index, output logic [WORD_BITS-1:0] value, output bit known);
      int level;
      level = word_index % 64;
      value = '0;
      known = 1'b1;
      if (book == null || book.uncertain) begin
        known = 1'b0;
      end else begin
        value = book.word(word_index / 64, level);
      end
    endfunction

    // Word seen by request `index` in world `world`
    function void value_seen(int index, int world, output logic [WORD_BITS-1:0] value,
                             output bit known);
      int word_index;
      word_index = int'(ops[index].address[6:0]);
      if (before_rebuild(index, world)) begin
        value = pre_value[word_index];
        known = pre_known[word_index];
        for (int earlier = 0; earlier < index; earlier++) begin
          if (ops[earlier].write && ops[earlier].address == ops[index].address) begin
            value = ops[earlier].data;
            known = 1'b1;
          end
        end
      end else begin
        rebuilt(word_index, value, known);
        for (int earlier = 0; earlier < index; earlier++) begin
          if (ops[earlier].write && ops[earlier].address == ops[index].address
              && !before_rebuild(earlier, world)) begin
            value = ops[earlier].data;
            known = 1'b1;
          end
        end
      end
    endfunction

    function void final_value(int word_index, int world, output logic [WORD_BITS-1:0] value,
                              output bit known);
      rebuilt(word_index, value, known);
      foreach (ops[index]) begin
        if (ops[index].write && int'(ops[index].address[6:0]) == word_index
            && !before_rebuild(index, world)) begin
          value = ops[index].data;
          known = 1'b1;
        end
      end
    endfunction

    function int viable_count();
      int count;
      count = 0;
      foreach (viable[world]) begin
        count += int'(viable[world]);
      end
      return count;
    endfunction

    function bit worlds_agree();
      logic [WORD_BITS-1:0] first_value;
      logic [WORD_BITS-1:0] value;
      bit                   first_known;
      bit                   known;
      int                   first_world;
      first_world = -1;
      foreach (viable[world]) begin
        if (viable[world] && first_world < 0) begin
          first_world = world;
        end
      end
      for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
        if (word_index % 64 >= DEPTH) begin
          continue;
        end
        final_value(word_index, first_world, first_value, first_known);
        foreach (viable[world]) begin
          if (!viable[world]) begin
            continue;
          end
          final_value(word_index, world, value, known);
          if (known != first_known || (known && value != first_value)) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Expected updater read data
  // ==========================================================================
  class obr_upd_expect;
    logic [ADDR_BITS-1:0] address;
    int                   serial;
    longint               edge_number;
    logic [WORD_BITS-1:0] value;
    bit                   known;
    obr_group             group;
    int                   op_index;
  endclass

  typedef struct {
    logic [WORD_BITS-1:0] value;
    bit                   known;
    longint               edge_number;
    longint               confirmed;
    int                   serial;
  } word_entry_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class obr_scoreboard;
    word_entry_t   history[ALL_WORDS][$];
    obr_book       pending[SLOTS][$];
    obr_group      group[SLOTS];
    bit            busy_seen[SLOTS];
    longint        header_edge[SLOTS];
    longint        busy_rise_edge[SLOTS];
    int            serial[SLOTS];
    int            confirmed_serial[SLOTS];
    obr_upd_expect upd_expect[SLOTS][$];
    int            errors;
    int            checked_updater;
    int            checked_consumer;
    int            unchecked_consumer;
    int            books_completed;
    int            held_minimum;
    int            held_maximum;
    int            held_waiting[SLOTS];
    int            quiet;

    function new();
      word_entry_t unknown;
      unknown.value       = '0;
      unknown.known       = 1'b0;
      unknown.edge_number = 0;
      unknown.confirmed   = 0;
      unknown.serial    = 0;
      for (int address = 0; address < ALL_WORDS; address++) begin
        history[address].push_back(unknown);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        group[slot]              = null;
        busy_seen[slot]          = 0;
        header_edge[slot]        = NEVER;
        busy_rise_edge[slot]     = NEVER;
        serial[slot]           = 0;
        confirmed_serial[slot] = 0;
        held_waiting[slot]       = 0;
      end
      errors             = 0;
      checked_updater    = 0;
      checked_consumer   = 0;
      unchecked_consumer = 0;
      books_completed    = 0;
      held_minimum       = 0;
      held_maximum       = 0;
      quiet              = 0;
    endfunction

    function void error(longint now, string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function bit slot_settled(int slot);
      return pending[slot].size() == 0 && group[slot] == null;
    endfunction

    function int pending_count(int slot);
      return pending[slot].size();
    endfunction

    function int held_total();
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        count += held_waiting[slot];
      end
      return count;
    endfunction

    function int outstanding_reads();
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        count += upd_expect[slot].size();
      end
      return count;
    endfunction

    function void latest(logic [ADDR_BITS-1:0] address, output logic [WORD_BITS-1:0] value,
                         output bit known);
      value = history[address][$].value;
      known = history[address][$].known;
      if (level_of(address) >= DEPTH) begin
        value = '0;
        known = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Word history
    // ------------------------------------------------------------------------
    function void push_entry(logic [ADDR_BITS-1:0] address, logic [WORD_BITS-1:0] value,
                             bit known, longint now, longint confirmed, int serial_number);
      word_entry_t entry;
      entry.value       = value;
      entry.known       = known;
      entry.edge_number = now;
      entry.confirmed   = confirmed;
      entry.serial    = serial_number;
      history[address].push_back(entry);
      while (history[address].size() > 1 && history[address][1].confirmed < now - 64) begin
        void'(history[address].pop_front());
      end
    endfunction

    function void set_word(logic [ADDR_BITS-1:0] address, logic [WORD_BITS-1:0] value,
                           bit known, longint now);
      history[address].delete();
      push_entry(address, value, known, now, now, 0);
    endfunction

    function void confirm_slot(int slot, int up_to_serial, longint before_edge, longint now);
      logic [ADDR_BITS-1:0] address;
      for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
        address = {slot[4:0], word_index[6:0]};
        foreach (history[address][index]) begin
          if (history[address][index].confirmed == NEVER
              && (history[address][index].serial <= up_to_serial
                  || history[address][index].edge_number < before_edge)) begin
            history[address][index].confirmed = now;
          end
        end
      end
      if (up_to_serial > confirmed_serial[slot]) begin
        confirmed_serial[slot] = up_to_serial;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Rebuilds
    // ------------------------------------------------------------------------
    function void header(longint now, obr_book book);
      int slot;
      logic [ADDR_BITS-1:0] address;
      slot = book.slot;
      if (group[slot] != null && pending[slot].size() == 0) begin
        collapse(slot, now, 1'b1);
      end
      pending[slot].push_back(book);
      if (pending[slot].size() == 1) begin
        header_edge[slot] = now;
        group[slot]       = new(slot, book);
        for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
          address = {slot[4:0], word_index[6:0]};
          latest(address, group[slot].pre_value[word_index], group[slot].pre_known[word_index]);
        end
      end
    endfunction

    function void busy_rise(longint now, int slot);
      if (pending[slot].size() == 0) begin
        error(now, $sformatf("busy bit of slot %0d rose with no header accepted", slot));
        return;
      end
      if (busy_seen[slot]) begin
        error(now, $sformatf("busy bit of slot %0d rose twice for one header", slot));
        return;
      end
      busy_seen[slot]      = 1'b1;
      busy_rise_edge[slot] = now;
      settle_races(now, slot);
      confirm_slot(slot, 0, header_edge[slot], now);
    endfunction

    // The busy bit rises at the claim edge and busy_mask one edge later, so
    // busy_mask first sampled high at `now` puts the claim at now - 2.
    // Racing requests transferred before the claim are made before the
    // rebuild, and the others are held and made after it.
    function void settle_races(longint now, int slot);
      obr_group racing;
      longint   claim;
      int       early;
      racing = group[slot];
      if (racing == null || racing.races == 0) begin
        return;
      end
      claim = now - 2;
      early = 0;
      foreach (racing.ops[index]) begin
        if (racing.ops[index].race && racing.ops[index].edge_number < claim) begin
          early++;
        end
      end
      if (!racing.viable[early]) begin
        error(now, $sformatf("slot %0d: updater read data disagree with the claim at edge %0d (%0d of %0d racing requests before it)",
                             slot, claim, early, racing.races));
      end
      foreach (racing.viable[world]) begin
        racing.viable[world] = world == early;
      end
      held_minimum += racing.races - early;
      held_maximum -= early;
    endfunction

    function void busy_fall(longint now, int slot);
      if (pending[slot].size() == 0 || !busy_seen[slot]) begin
        error(now, $sformatf("busy bit of slot %0d fell with no rebuild under way", slot));
        return;
      end
      finish_rebuild(now, slot);
    endfunction

    function void finish_rebuild(longint now, int slot);
      obr_book book;
      book = pending[slot].pop_front();
      books_completed++;
      held_waiting[slot] = 0;
      busy_seen[slot]       = 1'b0;
      group[slot].fallen    = 1'b1;
      group[slot].fall_edge = now;
      if (group[slot].worlds_agree()) begin
        collapse(slot, now, 1'b0);
      end
      if (pending[slot].size() != 0) begin
        if (group[slot] != null) begin
          collapse(slot, now, 1'b1);
        end
        header_edge[slot] = now;
        group[slot]       = new(slot, pending[slot][0]);
        for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
          latest({slot[4:0], word_index[6:0]}, group[slot].pre_value[word_index],
                 group[slot].pre_known[word_index]);
        end
      end
    endfunction

    // Turn the open group of a slot into word history. A forced collapse
    // leaves words on which the remaining worlds disagree unknown.
    function void collapse(int slot, longint now, bit forced);
      obr_group             closing;
      int                   world;
      logic [ADDR_BITS-1:0] address;
      logic [WORD_BITS-1:0] value;
      logic [WORD_BITS-1:0] other_value;
      bit                   known;
      bit                   other_known;
      bit                   agree;
      closing = group[slot];
      group[slot] = null;
      if (closing == null) begin
        return;
      end
      world = -1;
      foreach (closing.viable[index]) begin
        if (closing.viable[index] && world < 0) begin
          world = index;
        end
      end
      for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
        if (word_index % 64 >= DEPTH) begin
          continue;
        end
        address = {slot[4:0], word_index[6:0]};
        if (!closing.fallen) begin
          set_word(address, '0, 1'b0, now);
          continue;
        end
        closing.final_value(word_index, world, value, known);
        agree = 1'b1;
        foreach (closing.viable[other]) begin
          if (closing.viable[other]) begin
            closing.final_value(word_index, other, other_value, other_known);
            agree &= (other_known == known) && (!known || other_value == value);
          end
        end
        if (!agree) begin
          set_word(address, '0, 1'b0, now);
          continue;
        end
        closing.rebuilt(word_index, value, known);
        set_word(address, value, known, closing.fall_edge);
        foreach (closing.ops[index]) begin
          if (closing.ops[index].write && closing.ops[index].address == address
              && !closing.before_rebuild(index, world)) begin
            push_entry(address, closing.ops[index].data, 1'b1, closing.ops[index].edge_number,
                       (closing.ops[index].serial <= confirmed_serial[slot]) ? now : NEVER,
                       closing.ops[index].serial);
          end
        end
      end
      if (forced && closing.fallen && closing.viable_count() > 1) begin
        $display("NOTE cycle %0d: slot %0d left with %0d possible orders of racing requests",
                 now, slot, closing.viable_count());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Updater port
    // ------------------------------------------------------------------------
    function void updater_request(longint now, bit write, logic [ADDR_BITS-1:0] address,
                                  logic [WORD_BITS-1:0] data, bit busy_now);
      int            slot;
      upd_op_t       op;
      obr_upd_expect expect_read;
      slot = slot_of(address);
      serial[slot]++;
      if (pending[slot].size() > 1) begin
        error(now, $sformatf("bench sent an updater request to slot %0d with two rebuilds pending",
                             slot));
      end
      expect_read = null;
      if (!write) begin
        expect_read             = new();
        expect_read.address     = address;
        expect_read.serial    = serial[slot];
        expect_read.edge_number = now;
        expect_read.group       = null;
        expect_read.known       = 1'b1;
        expect_read.value       = '0;
        upd_expect[slot].push_back(expect_read);
      end

      // levels at or above DEPTH reach no bank
      if (level_of(address) >= DEPTH) begin
        return;
      end

      // around a rebuild
      if (group[slot] != null) begin
        op.write       = write;
        op.address     = address;
        op.data        = data;
        op.edge_number = now;
        op.serial    = serial[slot];
        op.race        = pending[slot].size() != 0 && !busy_seen[slot] && !busy_now;
        op.race_index  = 0;
        if (pending[slot].size() != 0) begin
          held_maximum++;
          if (!op.race && busy_seen[slot] && now - busy_rise_edge[slot] < 16) begin
            held_minimum++;
          end
          if (!op.race) begin
            held_waiting[slot]++;
          end
        end
        group[slot].add(op);
        if (!write) begin
          expect_read.group    = group[slot];
          expect_read.op_index = group[slot].ops.size() - 1;
        end
        return;
      end

      // settled slot
      if (write) begin
        push_entry(address, data, 1'b1, now, NEVER, serial[slot]);
      end else begin
        latest(address, expect_read.value, expect_read.known);
      end
    endfunction

    function void updater_response(longint now, logic [ADDR_BITS-1:0] address,
                                   logic [WORD_BITS-1:0] data);
      int                   slot;
      obr_upd_expect        expect_read;
      obr_group             owner;
      logic [WORD_BITS-1:0] value;
      bit                   known;
      bit                   matched;
      string                allowed;
      slot = slot_of(address);
      if (upd_expect[slot].size() == 0) begin
        error(now, $sformatf("updater read data for %03h with no read outstanding on slot %0d",
                             address, slot));
        return;
      end
      expect_read = upd_expect[slot].pop_front();
      checked_updater++;
      if (expect_read.address != address) begin
        error(now, $sformatf("updater read order on slot %0d: expected address %03h (sent at %0d), got %03h",
                             slot, expect_read.address, expect_read.edge_number, address));
      end else if (expect_read.group == null) begin
        if (expect_read.known && data != expect_read.value) begin
          error(now, $sformatf("updater read of %03h (sent at %0d): expected %016h, got %016h",
                               address, expect_read.edge_number, expect_read.value, data));
        end
      end else begin
        owner   = expect_read.group;
        matched = 1'b0;
        allowed = "";
        foreach (owner.viable[world]) begin
          if (!owner.viable[world]) begin
            continue;
          end
          owner.value_seen(expect_read.op_index, world, value, known);
          if (!known || value == data) begin
            matched = 1'b1;
          end else begin
            allowed = {allowed, $sformatf(" %016h", value)};
          end
        end
        if (!matched) begin
          error(now, $sformatf("updater read of %03h (sent at %0d, around a rebuild): expected one of%s, got %016h",
                               address, expect_read.edge_number, allowed, data));
        end else begin
          foreach (owner.viable[world]) begin
            if (owner.viable[world]) begin
              owner.value_seen(expect_read.op_index, world, value, known);
              owner.viable[world] = !known || value == data;
            end
          end
          if (owner.fallen && group[slot] == owner && owner.worlds_agree()) begin
            collapse(slot, now, 1'b0);
          end
        end
      end
      confirm_slot(slot, expect_read.serial, 0, now);
    endfunction

    // ------------------------------------------------------------------------
    // Consumer port
    // ------------------------------------------------------------------------
    // A read sampled at edge `sample` reaches its bank by edge sample + 6. It
    // can return any value written no later than that and not yet known to be
    // overwritten at the sampling edge.
    function bit consumer_accepts(logic [ADDR_BITS-1:0] address, longint sample,
                                  logic [WORD_BITS-1:0] data, output string allowed);
      int first;
      allowed = "";
      if (level_of(address) >= DEPTH) begin
        allowed = " 0000000000000000";
        return data == '0;
      end
      first = 0;
      foreach (history[address][index]) begin
        if (history[address][index].confirmed <= sample) begin
          first = index;
        end
      end
      for (int index = first; index < history[address].size(); index++) begin
        if (index > first && history[address][index].edge_number > sample + 6) begin
          break;
        end
        if (!history[address][index].known || history[address][index].value == data) begin
          return 1'b1;
        end
        allowed = {allowed, $sformatf(" %016h", history[address][index].value)};
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset loses books in flight and held requests
    // ------------------------------------------------------------------------
    function void core_reset(longint now);
      logic [ADDR_BITS-1:0] address;
      bit                   unsure;
      for (int slot = 0; slot < SLOTS; slot++) begin
        unsure = pending[slot].size() != 0 || group[slot] != null;
        pending[slot].delete();
        group[slot]          = null;
        busy_seen[slot]      = 1'b0;
        header_edge[slot]    = NEVER;
        busy_rise_edge[slot] = NEVER;
        held_waiting[slot]   = 0;
        upd_expect[slot].delete();
        for (int word_index = 0; word_index < SLOT_WORDS; word_index++) begin
          address = {slot[4:0], word_index[6:0]};
          if (unsure || history[address][$].confirmed == NEVER) begin
            set_word(address, '0, 1'b0, now);
          end
        end
      end
      held_minimum = 0;
      held_maximum = 0;
    endfunction

    // Rebuilds whose busy bit did not show on its own, after a restart
    function void flush(longint now);
      for (int slot = 0; slot < SLOTS; slot++) begin
        while (pending[slot].size() != 0) begin
          if (!pending[slot][0].follows_restart) begin
            error(now, $sformatf("rebuild of %s never showed on busy_mask", pending[slot][0].label));
          end
          busy_seen[slot] = 1'b1;
          finish_rebuild(now, slot);
        end
      end
    endfunction
  endclass

endpackage
