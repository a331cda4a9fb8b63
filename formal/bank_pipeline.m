-- ============================================================================
-- bank_pipeline.m
-- Level bank arbitration pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LANES          : 2;
  SLOTS          : 2;
  BANKS          : 2;
  LEVELS         : 2;     -- levels a side
  BUFFER         : 2;     -- contention buffer entries
  SKID           : 5;     -- skid queue entries behind each bank port register
  SKID_RESERVE   : 4;     -- free entries that keep a registered stop high
  HOLD           : 2;     -- per-key stall hold buffer
  UPDATER_MAX    : 2;     -- updater writes outstanding at once
  CONSUMER_RUN   : 2;     -- consumer reads of one bank in a row
  -- A skid queue can run dry for SKID_RESERVE - 1 cycles after its stop
  -- rises, and a side's last level, which can start a dispatch, comes that
  -- much later.
  WAIT_LIMIT     : LEVELS + SKID_RESERVE - 1;
  STARVE_LIMIT   : CONSUMER_RUN;
  DONE_LIMIT     : BUFFER * (CONSUMER_RUN + 1) + 2;
  NO_BANK        : BANKS; -- consumer idle, or no lane head

-- ----------------------------------------------------------------------------
-- Rule switches
-- ----------------------------------------------------------------------------
  FIX_THRESHOLD    : true;    -- dispatch when fewer than LANES entries are free
  FIX_LAST_LEVEL   : true;    -- last-level trigger counts the last level itself
  FIX_STAGGER      : true;    -- a lane that lost to a lane resumes a cycle later
  HEADER_WAIT      : 3;       -- 0 never, 1 passed the stall, 2 also at its
                              -- input, 3 from the port transfer
  CONSUMER_LIMIT   : true;    -- at most CONSUMER_RUN reads of one bank in a row
  UPDATER_PRIORITY : 0;       -- A1 aging input, tied to 0 in A0

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  lane_t    : 0..LANES-1;
  slot_t    : scalarset(SLOTS);
  bank_t    : 0..BANKS-1;
  side_t    : 0..1;
  level_t   : 0..LEVELS-1;
  value_t   : enum { OLD, REBUILT };

  word_t : record
    slot  : slot_t;
    side  : side_t;
    level : level_t;
  end;

  -- Updater writes go to side 0, whose two levels lie in different banks.
  request_t : record
    slot  : slot_t;
    level : level_t;
    age   : 0..UPDATER_MAX-1;   -- older writes of the slot still outstanding
    stale : boolean;            -- transferred before the slot's header
  end;

  optional_slot_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  optional_request_t : record
    valid   : boolean;
    request : request_t;
  end;

  optional_word_t : record
    valid : boolean;
    word  : word_t;
  end;

  lane_state_t : record
    books  : 0..2;
    slot   : array [0..1] of slot_t;
    active : boolean;
    side   : side_t;
    level  : level_t;
    sent   : boolean;
    word   : word_t;
    ready  : boolean;
  end;

  skid_t : record
    count : 0..SKID;
    entry : array [0..SKID-1] of word_t;
  end;

  updater_skid_t : record
    count : 0..SKID;
    entry : array [0..SKID-1] of request_t;
  end;

  buffered_t : record
    lane : lane_t;
    word : word_t;
  end;

  pin_kind_t : enum { PIN_IDLE, PIN_LANE, PIN_UPDATER };

  pin_t : record
    kind    : pin_kind_t;
    lane    : lane_t;
    word    : word_t;
    request : request_t;
  end;

  bank_flags_t : array [bank_t] of boolean;

  state_t : record
    -- decoder, busy bits and per-key stall
    header       : optional_slot_t;
    busy         : array [slot_t] of boolean;
    inflight     : array [slot_t] of 0..UPDATER_MAX+1;
    requests     : 0..UPDATER_MAX;
    stall_in     : optional_request_t;
    hold_count   : 0..HOLD;
    hold         : array [0..HOLD-1] of request_t;
    upd_ready    : boolean;
    link         : optional_request_t;
    link_ready   : boolean;

    -- sort lane outputs
    lane         : array [lane_t] of lane_state_t;

    -- bank
    port         : array [lane_t] of optional_word_t;
    skid         : array [lane_t] of skid_t;
    bank_ready   : array [lane_t] of boolean;
    rr           : lane_t;
    buffer_count : 0..BUFFER;
    buffer       : array [0..BUFFER-1] of buffered_t;
    dispatching  : boolean;
    trigger      : array [lane_t] of boolean;
    lost_to_lane : array [lane_t] of boolean;
    resume_hold  : array [lane_t] of boolean;
    done_track   : array [lane_t] of optional_slot_t;
    done_out     : array [lane_t] of optional_slot_t;
    upd_port     : optional_request_t;
    uq           : updater_skid_t;
    uq_ready     : boolean;
    arbitration  : optional_request_t;
    upd_done     : optional_slot_t;
    pin          : array [bank_t] of pin_t;
    sram         : array [slot_t] of array [side_t] of array [level_t] of value_t;

    -- consumer run and progress counters
    cons_last    : 0..BANKS;
    cons_run     : 0..CONSUMER_RUN;
    wait         : 0..WAIT_LIMIT;
    starve       : 0..STARVE_LIMIT;
    done_wait    : array [lane_t] of 0..DONE_LIMIT;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Address map and queries
-- ----------------------------------------------------------------------------
function bank_of(side : side_t; level : level_t) : bank_t;
begin
  return (level + side) % BANKS;
end;

function lane_buffered(var x : state_t; k : lane_t) : boolean;
begin
  for i : 0..BUFFER-1 do
    if i < x.buffer_count & x.buffer[i].lane = k then
      return true;
    end;
  end;
  return false;
end;

function book_pending(var x : state_t; k : lane_t; slot : slot_t) : boolean;
begin
  for i : 0..BUFFER-1 do
    if i < x.buffer_count & x.buffer[i].lane = k & x.buffer[i].word.slot = slot then
      return true;
    end;
  end;
  for b : bank_t do
    if x.pin[b].kind = PIN_LANE & x.pin[b].lane = k & x.pin[b].word.slot = slot then
      return true;
    end;
  end;
  return false;
end;

function hold_has(var x : state_t; slot : slot_t) : boolean;
begin
  for i : 0..HOLD-1 do
    if i < x.hold_count & x.hold[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function counts(var r : request_t; slot : slot_t; stale_only : boolean) : 0..1;
begin
  if r.slot = slot & (!stale_only | r.stale) then
    return 1;
  end;
  return 0;
end;

function outstanding(var x : state_t; slot : slot_t; stale_only : boolean) : 0..UPDATER_MAX;
var
  count : 0..UPDATER_MAX;
begin
  count := 0;
  if x.stall_in.valid then
    count := count + counts(x.stall_in.request, slot, stale_only);
  end;
  for i : 0..HOLD-1 do
    if i < x.hold_count then
      count := count + counts(x.hold[i], slot, stale_only);
    end;
  end;
  if x.link.valid then
    count := count + counts(x.link.request, slot, stale_only);
  end;
  if x.upd_port.valid then
    count := count + counts(x.upd_port.request, slot, stale_only);
  end;
  for i : 0..SKID-1 do
    if i < x.uq.count then
      count := count + counts(x.uq.entry[i], slot, stale_only);
    end;
  end;
  if x.arbitration.valid then
    count := count + counts(x.arbitration.request, slot, stale_only);
  end;
  for b : bank_t do
    if x.pin[b].kind = PIN_UPDATER then
      count := count + counts(x.pin[b].request, slot, stale_only);
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Updater request bookkeeping
-- ----------------------------------------------------------------------------
procedure age_request(var r : request_t; slot : slot_t);
begin
  if r.slot = slot then
    assert r.age > 0 "updater write ages out of step";
    r.age := r.age - 1;
  end;
end;

procedure request_landed(var x : state_t; slot : slot_t);
begin
  if x.stall_in.valid then
    age_request(x.stall_in.request, slot);
  end;
  for i : 0..HOLD-1 do
    if i < x.hold_count then
      age_request(x.hold[i], slot);
    end;
  end;
  if x.link.valid then
    age_request(x.link.request, slot);
  end;
  if x.upd_port.valid then
    age_request(x.upd_port.request, slot);
  end;
  for i : 0..SKID-1 do
    if i < x.uq.count then
      age_request(x.uq.entry[i], slot);
    end;
  end;
  if x.arbitration.valid then
    age_request(x.arbitration.request, slot);
  end;
  for b : bank_t do
    if x.pin[b].kind = PIN_UPDATER then
      age_request(x.pin[b].request, slot);
    end;
  end;
end;

procedure mark_stale(var x : state_t; slot : slot_t);
begin
  if x.stall_in.valid & x.stall_in.request.slot = slot then
    x.stall_in.request.stale := true;
  end;
  for i : 0..HOLD-1 do
    if i < x.hold_count & x.hold[i].slot = slot then
      x.hold[i].stale := true;
    end;
  end;
  if x.link.valid & x.link.request.slot = slot then
    x.link.request.stale := true;
  end;
  if x.upd_port.valid & x.upd_port.request.slot = slot then
    x.upd_port.request.stale := true;
  end;
  for i : 0..SKID-1 do
    if i < x.uq.count & x.uq.entry[i].slot = slot then
      x.uq.entry[i].stale := true;
    end;
  end;
  if x.arbitration.valid & x.arbitration.request.slot = slot then
    x.arbitration.request.stale := true;
  end;
  for b : bank_t do
    if x.pin[b].kind = PIN_UPDATER & x.pin[b].request.slot = slot then
      x.pin[b].request.stale := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queues and grants
-- ----------------------------------------------------------------------------
procedure skid_pop(var q : skid_t);
begin
  for i : 0..SKID-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[SKID-1];
  q.count := q.count - 1;
end;

procedure updater_skid_pop(var q : updater_skid_t);
begin
  for i : 0..SKID-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[SKID-1];
  q.count := q.count - 1;
end;

procedure hold_remove(var x : state_t; index : 0..HOLD-1);
begin
  for i : 0..HOLD-2 do
    if i >= index then
      x.hold[i] := x.hold[i+1];
    end;
  end;
  undefine x.hold[HOLD-1];
  x.hold_count := x.hold_count - 1;
end;

procedure buffer_remove(var x : state_t; index : 0..BUFFER-1);
begin
  for i : 0..BUFFER-2 do
    if i >= index then
      x.buffer[i] := x.buffer[i+1];
    end;
  end;
  undefine x.buffer[BUFFER-1];
  x.buffer_count := x.buffer_count - 1;
end;

procedure buffer_push(var x : state_t; k : lane_t; w : word_t);
begin
  if x.buffer_count = BUFFER then
    error "contention buffer overflow";
  end;
  x.buffer[x.buffer_count].lane := k;
  x.buffer[x.buffer_count].word := w;
  x.buffer_count := x.buffer_count + 1;
end;

procedure grant_lane(var x : state_t; b : bank_t; k : lane_t; w : word_t);
begin
  assert x.pin[b].kind = PIN_IDLE "two writers at one bank in one cycle";
  x.pin[b].kind := PIN_LANE;
  x.pin[b].lane := k;
  x.pin[b].word := w;
end;

procedure grant_updater(var x : state_t; var used : bank_flags_t);
var
  b : bank_t;
begin
  if x.arbitration.valid then
    b := bank_of(0, x.arbitration.request.level);
    if !used[b] then
      used[b] := true;
      assert x.pin[b].kind = PIN_IDLE "two writers at one bank in one cycle";
      x.pin[b].kind := PIN_UPDATER;
      x.pin[b].request := x.arbitration.request;
      undefine x.arbitration;
      x.arbitration.valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------
procedure clock(cons : 0..BANKS; offer : optional_slot_t; update : optional_request_t;
                start0 : boolean; start1 : boolean; aged : 0..1);
var
  n         : state_t;
  used      : bank_flags_t;
  dispatch  : boolean;
  sent      : boolean;
  accepted  : boolean;
  wrote     : boolean;
  target    : lane_t;
  w         : word_t;
  r         : request_t;
  head_bank : array [lane_t] of 0..BANKS;
  earlier   : array [lane_t] of boolean;
  granted   : array [0..BUFFER-1] of boolean;
  starting  : array [lane_t] of boolean;
begin
  n := s;

  -- SRAM writes from the pin registers
  undefine n.upd_done;
  n.upd_done.valid := false;
  for b : bank_t do
    undefine n.pin[b];
    n.pin[b].kind := PIN_IDLE;
    switch s.pin[b].kind
    case PIN_LANE:
      w := s.pin[b].word;
      assert s.busy[w.slot] "lane write to a slot that is not busy";
      n.sram[w.slot][w.side][w.level] := REBUILT;
    case PIN_UPDATER:
      r := s.pin[b].request;
      assert r.age = 0 "updater writes of one slot out of order";
      if r.stale then
        if !s.busy[r.slot] then
          error "old updater write landed after the rebuild was done";
        elsif s.sram[r.slot][0][r.level] = REBUILT then
          error "old updater write overwrote a rebuilt level";
        end;
        n.sram[r.slot][0][r.level] := OLD;
      else
        assert !s.busy[r.slot] "held updater write landed during the rebuild";
      end;
      n.upd_done.valid := true;
      n.upd_done.slot := r.slot;
      n.requests := n.requests - 1;
    else
    end;
  end;
  for b : bank_t do
    if s.pin[b].kind = PIN_LANE & outstanding(n, s.pin[b].word.slot, true) > 0 then
      error "lane write reached its bank before an earlier updater write to the slot";
    end;
  end;

  -- busy clear and updater completion at the top
  for k : lane_t do
    if s.done_out[k].valid then
      assert s.busy[s.done_out[k].slot] "done for a slot that is not busy";
      n.busy[s.done_out[k].slot] := false;
      undefine n.sram[s.done_out[k].slot];
    end;
  end;
  if s.upd_done.valid & HEADER_WAIT > 0 then
    assert s.inflight[s.upd_done.slot] > 0 "updater completion with nothing in flight";
    n.inflight[s.upd_done.slot] := s.inflight[s.upd_done.slot] - 1;
  end;

  -- done reports
  for k : lane_t do
    undefine n.done_out[k];
    n.done_out[k].valid := false;
    if s.done_track[k].valid then
      if !book_pending(s, k, s.done_track[k].slot) then
        for side : side_t do
          for level : level_t do
            if s.sram[s.done_track[k].slot][side][level] != REBUILT then
              error "book reported done with a level not rebuilt";
            end;
          end;
        end;
        n.done_out[k] := s.done_track[k];
        undefine n.done_track[k];
        n.done_track[k].valid := false;
        n.done_wait[k] := 0;
      elsif s.done_wait[k] = DONE_LIMIT then
        error "book not done after its last write";
      else
        n.done_wait[k] := s.done_wait[k] + 1;
      end;
    end;
  end;

  -- per-key stall, oldest releasable held write first
  sent := false;
  undefine n.link;
  n.link.valid := false;
  if s.link_ready then
    for i : 0..HOLD-1 do
      if !sent & i < s.hold_count then
        if !s.busy[s.hold[i].slot] then
          sent := true;
          n.link.valid := true;
          n.link.request := s.hold[i];
          hold_remove(n, i);
        end;
      end;
    end;
  end;

  -- A write that cannot pass waits in the hold buffer even when its slot is
  -- not busy, so that upd_ready falls only when the buffer is full.
  if s.stall_in.valid then
    r := s.stall_in.request;
    if !sent & s.link_ready & !s.busy[r.slot] & !hold_has(s, r.slot) then
      sent := true;
      n.link.valid := true;
      n.link.request := r;
    else
      assert n.hold_count < HOLD "hold buffer overflow";
      n.hold[n.hold_count] := r;
      n.hold_count := n.hold_count + 1;
    end;
  end;
  if sent & (HEADER_WAIT = 1 | HEADER_WAIT = 2) then
    n.inflight[n.link.request.slot] := n.inflight[n.link.request.slot] + 1;
  end;
  undefine n.stall_in;
  n.stall_in.valid := false;

  -- stall's copy of the bank's updater stop
  n.link_ready := s.uq_ready;

  -- lanes launch on their registered copy of ready
  starting[0] := start0;
  starting[1] := start1;
  for k : lane_t do
    n.lane[k].ready := s.bank_ready[k];
    undefine n.lane[k].word;
    n.lane[k].sent := false;
    if s.lane[k].books > 0 & (s.lane[k].active | starting[k]) then
      n.lane[k].active := true;
      if s.lane[k].ready then
        n.lane[k].sent := true;
        n.lane[k].word.slot := s.lane[k].slot[0];
        n.lane[k].word.side := s.lane[k].side;
        n.lane[k].word.level := s.lane[k].level;
        if s.lane[k].level < LEVELS - 1 then
          n.lane[k].level := s.lane[k].level + 1;
        else
          n.lane[k].active := false;
          n.lane[k].level := 0;
          if s.lane[k].side = 0 then
            n.lane[k].side := 1;
          else
            n.lane[k].books := s.lane[k].books - 1;
            n.lane[k].side := 0;
            if n.lane[k].books = 1 then
              n.lane[k].slot[0] := s.lane[k].slot[1];
            else
              undefine n.lane[k].slot[0];
              undefine n.lane[k].side;
              undefine n.lane[k].level;
            end;
            undefine n.lane[k].slot[1];
          end;
        end;
      end;
    end;
  end;

  -- arbitration inputs
  for b : bank_t do
    used[b] := cons = b;
  end;
  for k : lane_t do
    earlier[k] := lane_buffered(s, k);
    if s.skid[k].count > 0 & !s.resume_hold[k] then
      head_bank[k] := bank_of(s.skid[k].entry[0].side, s.skid[k].entry[0].level);
    else
      head_bank[k] := NO_BANK;
    end;
  end;
  if aged = 1 then
    grant_updater(n, used);
  end;

  -- dispatch start
  dispatch := s.dispatching;
  if !dispatch & s.buffer_count > 0 then
    if FIX_THRESHOLD then
      dispatch := BUFFER - s.buffer_count < LANES;
    else
      dispatch := BUFFER - s.buffer_count < LANES - 1;
    end;
    for k : lane_t do
      if s.trigger[k] & earlier[k] then
        dispatch := true;
      end;
    end;
  end;

  if dispatch then
    -- bulk dispatch, oldest entry first at each free bank
    wrote := false;
    for i : 0..BUFFER-1 do
      granted[i] := false;
    end;
    for b : bank_t do
      for i : 0..BUFFER-1 do
        if !used[b] & i < s.buffer_count then
          if bank_of(s.buffer[i].word.side, s.buffer[i].word.level) = b then
            used[b] := true;
            wrote := true;
            granted[i] := true;
            grant_lane(n, b, s.buffer[i].lane, s.buffer[i].word);
          end;
        end;
      end;
    end;
    for i : 0..BUFFER-1 do
      if granted[BUFFER-1-i] then
        buffer_remove(n, BUFFER-1-i);
      end;
    end;
    n.dispatching := n.buffer_count > 0;
    for k : lane_t do
      n.trigger[k] := false;
      n.resume_hold[k] := !n.dispatching & FIX_STAGGER & s.lost_to_lane[k];
    end;
    if wrote then
      n.starve := 0;
    elsif s.starve = STARVE_LIMIT then
      error "dispatch made no progress";
    else
      n.starve := s.starve + 1;
    end;
    n.wait := 0;
  else
    -- lane writes, round robin among lanes at each bank
    for b : bank_t do
      if head_bank[0] = b & head_bank[1] = b & !used[b] then
        target := s.rr;
        grant_lane(n, b, target, s.skid[target].entry[0]);
        buffer_push(n, 1 - target, s.skid[1 - target].entry[0]);
        n.lost_to_lane[target] := false;
        n.lost_to_lane[1 - target] := true;
        n.rr := 1 - target;
        used[b] := true;
      else
        for k : lane_t do
          if head_bank[k] = b then
            if used[b] then
              buffer_push(n, k, s.skid[k].entry[0]);
            else
              grant_lane(n, b, k, s.skid[k].entry[0]);
              used[b] := true;
            end;
            n.lost_to_lane[k] := false;
          end;
        end;
      end;
    end;

    -- last-level trigger and done tracking
    for k : lane_t do
      n.resume_hold[k] := false;
      n.trigger[k] := false;
      if head_bank[k] != NO_BANK then
        w := s.skid[k].entry[0];
        if w.level = LEVELS - 1 then
          if FIX_LAST_LEVEL then
            n.trigger[k] := lane_buffered(n, k);
          else
            n.trigger[k] := earlier[k];
          end;
          if w.side = 1 then
            assert !s.done_track[k].valid "done tracking holds two books of one lane";
            n.done_track[k].valid := true;
            n.done_track[k].slot := w.slot;
          end;
        end;
        skid_pop(n.skid[k]);
      end;
    end;
    n.starve := 0;
    if n.buffer_count = 0 then
      n.wait := 0;
    elsif s.wait = WAIT_LIMIT then
      error "buffered write waits with no dispatch";
    else
      n.wait := s.wait + 1;
    end;
  end;

  -- updater in arbitration takes a bank left free
  if aged = 0 then
    grant_updater(n, used);
  end;

  -- The arbitration register loads only when it was empty at the start of
  -- the cycle, so a grant and a load never meet in one cycle.
  if !s.arbitration.valid & s.uq.count > 0 then
    n.arbitration.valid := true;
    n.arbitration.request := n.uq.entry[0];
    updater_skid_pop(n.uq);
  end;

  -- updater port register and skid queue
  if s.upd_port.valid then
    if n.uq.count = SKID then
      error "updater skid queue overflow";
    end;
    n.uq.entry[n.uq.count] := s.upd_port.request;
    n.uq.count := n.uq.count + 1;
  end;
  n.uq_ready := SKID - n.uq.count >= SKID_RESERVE;
  undefine n.upd_port;
  n.upd_port.valid := false;
  if s.link.valid then
    n.upd_port.valid := true;
    n.upd_port.request := s.link.request;
  end;

  -- Lane port registers and skid queues. A word reaches its queue four edges
  -- after the ready that let it go, so ready stays high only while four
  -- entries are free.
  for k : lane_t do
    if s.port[k].valid then
      if n.skid[k].count = SKID then
        error "skid queue overflow";
      end;
      n.skid[k].entry[n.skid[k].count] := s.port[k].word;
      n.skid[k].count := n.skid[k].count + 1;
    end;
    n.bank_ready[k] := SKID - n.skid[k].count >= SKID_RESERVE;
    undefine n.port[k];
    n.port[k].valid := false;
    if s.lane[k].sent then
      n.port[k].valid := true;
      n.port[k].word := s.lane[k].word;
    end;
  end;

  -- decoder, header to the lane holding fewer books
  accepted := false;
  if s.header.valid & !s.busy[s.header.slot] then
    accepted := s.lane[0].books < 2 | s.lane[1].books < 2;
    if HEADER_WAIT > 0 & s.inflight[s.header.slot] > 0 then
      accepted := false;
    end;
    if HEADER_WAIT = 2 & s.stall_in.valid then
      if s.stall_in.request.slot = s.header.slot then
        accepted := false;
      end;
    end;
  end;
  if accepted then
    if s.lane[1].books < s.lane[0].books then
      target := 1;
    else
      target := 0;
    end;
    n.lane[target].slot[n.lane[target].books] := s.header.slot;
    if n.lane[target].books = 0 then
      n.lane[target].side := 0;
      n.lane[target].level := 0;
    end;
    n.lane[target].books := n.lane[target].books + 1;
    n.busy[s.header.slot] := true;
    for side : side_t do
      for level : level_t do
        n.sram[s.header.slot][side][level] := OLD;
      end;
    end;
    mark_stale(n, s.header.slot);
    undefine n.header;
    n.header.valid := false;
  end;
  if offer.valid then
    n.header := offer;
  end;

  -- updater port transfer, after the landed write has left the age counts
  if n.upd_done.valid then
    request_landed(n, n.upd_done.slot);
  end;
  if update.valid then
    n.stall_in.request := update.request;
    n.stall_in.request.age := outstanding(n, update.request.slot, false);
    n.stall_in.valid := true;
    n.requests := n.requests + 1;
    if HEADER_WAIT = 3 then
      n.inflight[update.request.slot] := n.inflight[update.request.slot] + 1;
    end;
  end;
  n.upd_ready := n.hold_count + (n.stall_in.valid ? 1 : 0) < HOLD;

  -- consumer run length
  if CONSUMER_LIMIT then
    if cons = NO_BANK then
      n.cons_last := NO_BANK;
      n.cons_run := 0;
    elsif cons = s.cons_last then
      n.cons_run := s.cons_run + 1;
    else
      n.cons_last := cons;
      n.cons_run := 1;
    end;
  end;

  s := n;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  undefine s;
  s.header.valid := false;
  for slot : slot_t do
    s.busy[slot] := false;
    s.inflight[slot] := 0;
  end;
  s.requests := 0;
  s.stall_in.valid := false;
  s.hold_count := 0;
  s.upd_ready := false;
  s.link.valid := false;
  s.link_ready := false;
  for k : lane_t do
    s.lane[k].books := 0;
    s.lane[k].active := false;
    s.lane[k].sent := false;
    s.lane[k].ready := false;
    s.port[k].valid := false;
    s.skid[k].count := 0;
    s.bank_ready[k] := false;
    s.trigger[k] := false;
    s.lost_to_lane[k] := false;
    s.resume_hold[k] := false;
    s.done_track[k].valid := false;
    s.done_out[k].valid := false;
    s.done_wait[k] := 0;
  end;
  s.rr := 0;
  s.buffer_count := 0;
  s.dispatching := false;
  s.upd_port.valid := false;
  s.uq.count := 0;
  s.uq_ready := false;
  s.arbitration.valid := false;
  s.upd_done.valid := false;
  for b : bank_t do
    s.pin[b].kind := PIN_IDLE;
  end;
  s.cons_last := NO_BANK;
  s.cons_run := 0;
  s.wait := 0;
  s.starve := 0;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------
-- A consumer read matters only at a bank that some write wants. Leaving the
-- others out keeps the consumer's run counter no longer than it could be.
function wanted(b : bank_t) : boolean;
begin
  for k : lane_t do
    if s.skid[k].count > 0 then
      if bank_of(s.skid[k].entry[0].side, s.skid[k].entry[0].level) = b then
        return true;
      end;
    end;
  end;
  for i : 0..BUFFER-1 do
    if i < s.buffer_count then
      if bank_of(s.buffer[i].word.side, s.buffer[i].word.level) = b then
        return true;
      end;
    end;
  end;
  return s.arbitration.valid & bank_of(0, s.arbitration.request.level) = b;
end;

function legal(cons : 0..BANKS; start0 : boolean; start1 : boolean; aged : 0..1) : boolean;
begin
  return (cons = NO_BANK | (wanted(cons) & (!CONSUMER_LIMIT | cons != s.cons_last | s.cons_run < CONSUMER_RUN)))
       & (!start0 | (s.lane[0].books > 0 & !s.lane[0].active))
       & (!start1 | (s.lane[1].books > 0 & !s.lane[1].active))
       & (aged = 0 | s.arbitration.valid);
end;

function can_update() : boolean;
begin
  return s.upd_ready & s.requests < UPDATER_MAX;
end;

ruleset cons : 0..BANKS; start0 : boolean; start1 : boolean; aged : 0..UPDATER_PRIORITY do

  rule "cycle"
    legal(cons, start0, start1, aged)
  ==>
  var
    offer  : optional_slot_t;
    update : optional_request_t;
  begin
    undefine offer;
    undefine update;
    offer.valid := false;
    update.valid := false;
    clock(cons, offer, update, start0, start1, aged);
  end;

  ruleset header_slot : slot_t do
    rule "cycle with header"
      legal(cons, start0, start1, aged) & !s.header.valid
    ==>
    var
      offer  : optional_slot_t;
      update : optional_request_t;
    begin
      offer.valid := true;
      offer.slot := header_slot;
      undefine update;
      update.valid := false;
      clock(cons, offer, update, start0, start1, aged);
    end;
  end;

  ruleset update_slot : slot_t; update_level : level_t do
    rule "cycle with update"
      legal(cons, start0, start1, aged) & can_update()
    ==>
    var
      offer  : optional_slot_t;
      update : optional_request_t;
    begin
      undefine offer;
      offer.valid := false;
      update.valid := true;
      update.request.slot := update_slot;
      update.request.level := update_level;
      update.request.age := 0;
      update.request.stale := false;
      clock(cons, offer, update, start0, start1, aged);
    end;
  end;

  ruleset header_slot : slot_t; update_slot : slot_t; update_level : level_t do
    rule "cycle with header and update"
      legal(cons, start0, start1, aged) & !s.header.valid & can_update()
    ==>
    var
      offer  : optional_slot_t;
      update : optional_request_t;
    begin
      offer.valid := true;
      offer.slot := header_slot;
      update.valid := true;
      update.request.slot := update_slot;
      update.request.level := update_level;
      update.request.age := 0;
      update.request.stale := false;
      clock(cons, offer, update, start0, start1, aged);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "book in a lane has its busy bit set"
  forall k : lane_t do
    (s.lane[k].books < 1 | s.busy[s.lane[k].slot[0]])
  & (s.lane[k].books < 2 | s.busy[s.lane[k].slot[1]])
  end;

invariant "slot rebuilt by one lane at a time"
  (s.lane[0].books < 2 | s.lane[0].slot[0] != s.lane[0].slot[1])
& (s.lane[1].books < 2 | s.lane[1].slot[0] != s.lane[1].slot[1])
& forall i : 0..1 do
    forall j : 0..1 do
      i >= s.lane[0].books | j >= s.lane[1].books | s.lane[0].slot[i] != s.lane[1].slot[j]
    end
  end;

invariant "in-flight count matches the updater writes outstanding"
  HEADER_WAIT != 3 | forall slot : slot_t do
    s.inflight[slot] = outstanding(s, slot, false)
                     + ((s.upd_done.valid & s.upd_done.slot = slot) ? 1 : 0)
  end;
