const
  LANES: 2;
  SLOTS: 2;
  VOLUMES: 2;
  NUMBERS: 4;

  -- event groups, set to 0 to leave one out of a run
  WITH_REG_RESET: 1;
  WITH_PLL_B_LOSS: 1;
  WITH_CORE_RESET: 1;
  WITH_ENGINE_RESET: 1;
  WITH_EPOCH: 1;

  -- rules of the lookup, set to 0 to see each counterexample
  REQUEST_NUMBERS: 1;
  OLDEST_ONLY: 1;
  RESEND_AFTER_REG_RESET: 1;
  TABLE_ERROR_ONLY_UNLOCKED: 1;
  HOLD_AT_SLICE: 1;
  LANE_RESET_CLEARS_PORT: 1;
  LANE_RESET_CLEARS_ANSWERS: 1;
  NUMBERS_KEPT: 1;

  EXTENTS: LANES * SLOTS;

type
  lane_t: scalarset(LANES);
  slot_t: 0..SLOTS-1;
  volume_t: scalarset(VOLUMES);
  number_t: 0..NUMBERS-1;
  count_t: 0..EXTENTS;

  -- waiting: the request is issued and the OPEN command is still in the dispatcher
  phase_t: enum {FREE, WAITING, AT_SLICE, IN_LANE};

  -- unlocked is a ghost, set when PLL B was unlocked while the lookup waited
  extent_t: record
    phase: phase_t;
    volume: volume_t;
    unlocked: boolean;
  end;

  -- an answer carries, as a ghost, the volume whose entry was read
  check_t: enum {ENTRY, TABLE_ERROR};
  answer_t: record
    valid: boolean;
    check: check_t;
    volume: volume_t;
  end;

  request_t: record
    number: number_t;
    lane: lane_t;
    slot: slot_t;
    volume: volume_t;
    sent: boolean;
  end;

  -- issued is a ghost, the requests numbered since the transfer's own number
  transfer_t: record
    valid: boolean;
    number: number_t;
    check: check_t;
    volume: volume_t;
    issued: 0..NUMBERS-1;
  end;

  command_t: enum {OPEN, ABORT};
  lane_state_t: record
    extents: array[slot_t] of extent_t;
    older: slot_t;
    slice_valid: boolean;
    slice: command_t;
    slice_slot: slot_t;
    answers: array[slot_t] of answer_t;
    in_reset: boolean;
    abort_due: boolean;
  end;

var
  lanes: array[lane_t] of lane_state_t;

  -- lookup port, core side, oldest request first
  waiting: array[0..EXTENTS-1] of request_t;
  waiting_count: count_t;
  next_number: number_t;
  resend_due: boolean;

  -- the two crossings and the register side
  request: transfer_t;
  reply: transfer_t;
  reg_in_reset: boolean;
  pll_b_locked: boolean;
  engine_reset: boolean;

  epoch_closing: boolean;
  draining: boolean;

-- helpers

function pending(e: extent_t): boolean;
begin
  return e.phase = WAITING | e.phase = AT_SLICE;
end;

procedure free_extent(l: lane_t; s: slot_t);
begin
  alias ln: lanes[l] do
    undefine ln.extents[s];
    ln.extents[s].phase := FREE;
    if ln.older = s then
      undefine ln.older;
      for t: slot_t do
        if ln.extents[t].phase != FREE then
          ln.older := t;
        endif;
      endfor;
    endif;
  endalias;
end;

procedure clear_answer(l: lane_t; s: slot_t);
begin
  undefine lanes[l].answers[s];
  lanes[l].answers[s].valid := false;
end;

procedure clear_slice(l: lane_t);
begin
  lanes[l].slice_valid := false;
  undefine lanes[l].slice;
  undefine lanes[l].slice_slot;
end;

procedure clear_transfer(var t: transfer_t);
begin
  undefine t;
  t.valid := false;
end;

procedure remove_request(i: count_t);
begin
  for j := 0 to EXTENTS - 1 do
    if j >= i & j + 1 < EXTENTS then
      waiting[j] := waiting[j + 1];
    endif;
  endfor;
  undefine waiting[EXTENTS - 1];
  waiting_count := waiting_count - 1;
end;

procedure clear_port();
begin
  undefine waiting;
  waiting_count := 0;
  resend_due := false;
end;

procedure step_number();
begin
  if REQUEST_NUMBERS = 1 then
    next_number := (next_number + 1) % NUMBERS;
  endif;
end;

-- the answer register of each slot sits beside the lane's command slice
procedure broadcast(l: lane_t; s: slot_t; check: check_t; volume: volume_t);
begin
  alias ln: lanes[l] do
    if !(ln.in_reset & LANE_RESET_CLEARS_ANSWERS = 1) then
      assert !ln.answers[s].valid "second answer for one slot";
      assert pending(ln.extents[s]) "answer for a slot with no waiting OPEN";
      assert ln.extents[s].volume = volume "answer carries the entry of another volume";
      ln.answers[s].valid := true;
      ln.answers[s].check := check;
      ln.answers[s].volume := volume;
    endif;
  endalias;
end;

procedure clear_lane(l: lane_t);
begin
  alias ln: lanes[l] do
    for s: slot_t do
      undefine ln.extents[s];
      ln.extents[s].phase := FREE;
      clear_answer(l, s);
    endfor;
    undefine ln.older;
    clear_slice(l);
    ln.abort_due := false;
  endalias;
end;

function idle(): boolean;
begin
  return waiting_count = 0 & !request.valid & !reply.valid & !reg_in_reset & pll_b_locked & !engine_reset
    & !epoch_closing & !resend_due
    & forall l: lane_t do
        !lanes[l].in_reset & forall s: slot_t do lanes[l].extents[s].phase = FREE endforall
      endforall;
end;

startstate "idle"
begin
  for l: lane_t do
    clear_lane(l);
    lanes[l].in_reset := false;
  endfor;
  clear_port();
  if REQUEST_NUMBERS = 1 then
    next_number := 0;
  else
    undefine next_number;
  endif;
  clear_transfer(request);
  clear_transfer(reply);
  reg_in_reset := false;
  pll_b_locked := true;
  engine_reset := false;
  epoch_closing := false;
  draining := false;
end;

-- dispatcher

-- A lookup crosses both ways in a few hundred ns, in which only a few OPEN
-- frames can arrive, so fewer than NUMBERS requests are numbered while one
-- transfer is in a crossing. The transfers count for themselves, so a counter
-- cleared by a reset is still caught.
function number_busy(): boolean;
begin
  return REQUEST_NUMBERS = 1
    & ((request.valid & request.issued = NUMBERS - 1) | (reply.valid & reply.issued = NUMBERS - 1));
end;

procedure count_issue(var t: transfer_t);
begin
  if t.valid & REQUEST_NUMBERS = 1 then
    t.issued := t.issued + 1;
  endif;
end;

ruleset l: lane_t; s: slot_t; v: volume_t do
  rule "dispatcher takes an OPEN"
    !draining & !epoch_closing & !lanes[l].in_reset & lanes[l].extents[s].phase = FREE & !number_busy()
  ==>
  begin
    assert waiting_count < EXTENTS "more requests wait than there are extent slots";
    count_issue(request);
    count_issue(reply);
    alias e: lanes[l].extents[s] do
      e.phase := WAITING;
      e.volume := v;
      e.unlocked := !pll_b_locked;
    endalias;
    if isundefined(lanes[l].older) then
      lanes[l].older := s;
    endif;

    alias r: waiting[waiting_count] do
      if REQUEST_NUMBERS = 1 then
        r.number := next_number;
      endif;
      r.lane := l;
      r.slot := s;
      r.volume := v;
      r.sent := false;
    endalias;
    waiting_count := waiting_count + 1;
    step_number();
  end;
endruleset;

-- an OPEN of the lane goes before its ABORT, and the older OPEN first
ruleset l: lane_t do
  rule "dispatcher loads the command slice"
    !lanes[l].slice_valid & !lanes[l].in_reset
    & (lanes[l].abort_due | exists s: slot_t do lanes[l].extents[s].phase = WAITING endexists)
  ==>
  var chosen: boolean;
  begin
    chosen := false;
    alias ln: lanes[l] do
      for s: slot_t do
        if !chosen & ln.extents[s].phase = WAITING
           & (ln.older = s | !exists t: slot_t do t != s & ln.extents[t].phase = WAITING endexists) then
          ln.slice_valid := true;
          ln.slice := OPEN;
          ln.slice_slot := s;
          ln.extents[s].phase := AT_SLICE;
          chosen := true;
        endif;
      endfor;
      if !chosen then
        for t: slot_t do
          assert !pending(ln.extents[t]) "ABORT ahead of the OPEN of its extent";
        endfor;
        ln.slice_valid := true;
        ln.slice := ABORT;
        ln.abort_due := false;
      endif;
    endalias;
  end;

  -- the command crossing needs engine_clk, which stops with PLL B
  rule "lane takes the command at its slice"
    lanes[l].slice_valid & !lanes[l].in_reset & pll_b_locked
    & (lanes[l].slice = ABORT | HOLD_AT_SLICE = 0 | lanes[l].answers[lanes[l].slice_slot].valid)
  ==>
  var s: slot_t;
  begin
    alias ln: lanes[l] do
      if ln.slice = OPEN then
        s := ln.slice_slot;
        assert ln.extents[s].phase = AT_SLICE "OPEN command for a slot that holds no OPEN";
        assert ln.older = s | !exists t: slot_t do t != s & ln.extents[t].phase = WAITING endexists
          "OPEN ahead of an older OPEN of its lane";
        assert ln.answers[s].valid "OPEN reached its lane without its answer";
        assert ln.answers[s].volume = ln.extents[s].volume "OPEN took the answer of another volume";
        assert ln.answers[s].check != TABLE_ERROR | ln.extents[s].unlocked
          "table error without a loss of PLL B lock";
        ln.extents[s].phase := IN_LANE;
        clear_answer(l, s);
      else
        for t: slot_t do
          if ln.extents[t].phase = IN_LANE then
            free_extent(l, t);
          endif;
        endfor;
      endif;
      clear_slice(l);
    endalias;
  end;

  ruleset s: slot_t do
    rule "engine ends an extent"
      lanes[l].extents[s].phase = IN_LANE & !lanes[l].in_reset & pll_b_locked
    ==>
    begin
      free_extent(l, s);
    end;
  endruleset;
endruleset;

-- Every open extent is closed and its lane told to abort it. No OPEN is taken
-- until the announce, so every extent that waits when the ABORT is loaded
-- belongs to the old epoch. The ABORT leaves the slice long before the
-- announce can bring a new OPEN, so the announce waits for it.
rule "new epoch"
  WITH_EPOCH = 1 & !draining & !epoch_closing
  & exists l: lane_t do exists s: slot_t do lanes[l].extents[s].phase != FREE endexists endexists
==>
begin
  for l: lane_t do
    if exists s: slot_t do lanes[l].extents[s].phase != FREE endexists then
      lanes[l].abort_due := true;
    endif;
  endfor;
  epoch_closing := true;
end;

rule "announce of the new epoch"
  epoch_closing
  & forall l: lane_t do
      !lanes[l].abort_due & !(lanes[l].slice_valid & lanes[l].slice = ABORT)
      & forall s: slot_t do lanes[l].extents[s].phase = FREE endforall
    endforall
==>
begin
  epoch_closing := false;
end;

-- lookup port

-- the core side sees a reset of the register side before it can send again
rule "port sends a request"
  !request.valid & !reg_in_reset & !resend_due
  & exists i: count_t do i < waiting_count & !waiting[i].sent endexists
==>
var done: boolean;
begin
  done := false;
  for i := 0 to EXTENTS - 1 do
    if !done & i < waiting_count then
      if !waiting[i].sent then
        request.valid := true;
        request.volume := waiting[i].volume;
        if REQUEST_NUMBERS = 1 then
          request.number := waiting[i].number;
          request.issued := (next_number + NUMBERS - 1 - waiting[i].number) % NUMBERS;
        endif;
        waiting[i].sent := true;
        done := true;
      endif;
    endif;
  endfor;
end;

rule "register block reads the entry"
  request.valid & !reply.valid & !reg_in_reset
==>
begin
  reply.valid := true;
  reply.check := ENTRY;
  reply.volume := request.volume;
  if REQUEST_NUMBERS = 1 then
    reply.number := request.number;
    reply.issued := request.issued;
  endif;
  clear_transfer(request);
end;

-- an answer is matched against the oldest waiting request, or against any
-- waiting request when that rule is taken out
rule "port takes an answer"
  reply.valid
==>
var found: boolean; at: count_t;
begin
  found := false;
  if REQUEST_NUMBERS = 0 then
    found := waiting_count > 0;
    at := 0;
  elsif OLDEST_ONLY = 1 then
    if waiting_count > 0 then
      if waiting[0].number = reply.number then
        found := true;
        at := 0;
      endif;
    endif;
  else
    for i := 0 to EXTENTS - 1 do
      if !found & i < waiting_count then
        if waiting[i].number = reply.number then
          found := true;
          at := i;
        endif;
      endif;
    endfor;
  endif;
  if found then
    broadcast(waiting[at].lane, waiting[at].slot, reply.check, reply.volume);
    remove_request(at);
  endif;
  clear_transfer(reply);
end;

rule "port answers at once with a table error"
  waiting_count > 0 & (!pll_b_locked | (TABLE_ERROR_ONLY_UNLOCKED = 0 & reg_in_reset))
==>
begin
  broadcast(waiting[0].lane, waiting[0].slot, TABLE_ERROR, waiting[0].volume);
  remove_request(0);
end;

rule "port sends again after a register block reset"
  resend_due
==>
begin
  for i := 0 to EXTENTS - 1 do
    if i < waiting_count then
      waiting[i].sent := false;
    endif;
  endfor;
  resend_due := false;
end;

-- resets

-- the request crossing keeps its transfer through a reset of its destination,
-- the register side loses the request it is reading, and an answer in the
-- answer crossing is lost unless the core side has captured it
ruleset lose: boolean do
  rule "register block reset"
    WITH_REG_RESET = 1 & !draining & pll_b_locked & !reg_in_reset & (!lose | reply.valid)
  ==>
  begin
    reg_in_reset := true;
    if lose then
      clear_transfer(reply);
    endif;
    resend_due := RESEND_AFTER_REG_RESET = 1;
  end;

  rule "PLL B loses lock"
    WITH_PLL_B_LOSS = 1 & !draining & pll_b_locked & (!lose | reply.valid)
  ==>
  begin
    pll_b_locked := false;
    reg_in_reset := true;
    if lose then
      clear_transfer(reply);
    endif;
    resend_due := RESEND_AFTER_REG_RESET = 1;
    for l: lane_t do
      for s: slot_t do
        if pending(lanes[l].extents[s]) then
          lanes[l].extents[s].unlocked := true;
        endif;
      endfor;
    endfor;
  end;

  -- a transfer that the register side has not captured is lost when the
  -- core side is reset, and one that it has captured is still answered
  rule "core reset"
    WITH_CORE_RESET = 1 & !draining & (!lose | request.valid)
  ==>
  begin
    for l: lane_t do
      clear_lane(l);
    endfor;
    clear_port();
    if NUMBERS_KEPT = 0 then
      next_number := 0;
    endif;
    if lose then
      clear_transfer(request);
    endif;
    epoch_closing := false;
  end;
endruleset;

rule "register block reset ends"
  reg_in_reset & pll_b_locked
==>
begin
  reg_in_reset := false;
end;

rule "PLL B locks"
  !pll_b_locked & forall l: lane_t do lanes[l].in_reset endforall
==>
begin
  pll_b_locked := true;
end;

-- the engine reset is one for every lane, and each lane sees it through its
-- own synchronizer
rule "engine reset"
  WITH_ENGINE_RESET = 1 & !draining & !engine_reset & pll_b_locked
==>
begin
  engine_reset := true;
end;

rule "engine reset ends"
  engine_reset & forall l: lane_t do lanes[l].in_reset endforall
==>
begin
  engine_reset := false;
end;

-- the arbiter ends every extent of the lane from the extent table, which the
-- model folds into the reset
ruleset l: lane_t do
  rule "lane reset"
    !lanes[l].in_reset & (engine_reset | !pll_b_locked)
  ==>
  var i: count_t;
  begin
    alias ln: lanes[l] do
      for s: slot_t do
        if ln.extents[s].phase != FREE then
          undefine ln.extents[s];
          ln.extents[s].phase := FREE;
        endif;
        if LANE_RESET_CLEARS_ANSWERS = 1 then
          clear_answer(l, s);
        endif;
      endfor;
      undefine ln.older;
      clear_slice(l);
      ln.abort_due := false;
      ln.in_reset := true;
    endalias;

    if LANE_RESET_CLEARS_PORT = 1 then
      i := 0;
      while i < waiting_count do
        if waiting[i].lane = l then
          remove_request(i);
        else
          i := i + 1;
        endif;
      endwhile;
    endif;
  end;

  rule "lane reset ends"
    lanes[l].in_reset & !engine_reset & pll_b_locked
  ==>
  begin
    lanes[l].in_reset := false;
  end;
endruleset;

-- drain mode stops new OPENs and every event, so a state that cannot reach
-- idle from there shows as a deadlock

rule "traffic drains"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;
