-- Unit map and lane register, cycle by cycle

const
  SLOTS: 2;
  UNITS: 3;
  SIZE: 2;
  BEATS: 3;
  LANES: 2;
  -- cycles from the drain passing a unit to its return, shorter than the RTL's 3
  RETURN_DELAY: 0;
  -- subsets of the logical units granted at admission, 2^SIZE
  ADMIT_MASKS: 4;
  -- cycles a held beat may wait with a unit free
  WAIT_BOUND: 5;
  -- planted faults, all false in the design
  BUG_NO_P3_ANSWER: false;
  BUG_P3_ANY_SLOT: false;
  BUG_LANE_ANY_SLOT: false;
  BUG_TABLE_WRITE_LATE: false;
  BUG_ADMIT_SHARES_FREE: false;
  BUG_HIT_GRANTS: false;
  BUG_REFUSAL_KEEPS_ASKED: false;
  BUG_SKID_FIRST: false;
  BUG_GRANT_TO_DRAIN: false;
  BUG_NO_BACKPRESSURE: false;
  BUG_RETURN_FREES_EARLY: false;
  BUG_ANSWER_ONE_LANE: false;

type
  slot_t: scalarset(SLOTS);
  unit_t: scalarset(UNITS);
  logical_t: 0..SIZE-1;
  size_t: 1..SIZE;
  lane_index_t: 0..LANES-1;
  mask_t: 0..ADMIT_MASKS-1;
  state_t: enum { IDLE, WAIT, FILL, ACTIVE, DRAIN };
  requester_t: enum { LANE, FILLER, BACKGROUND };

  slot_rec_t: record
    state: state_t;
    size: size_t;
    retx: boolean;
    left: 0..BEATS;
  end;

  entry_t: record
    held: boolean;
    slot: slot_t;
    logical: logical_t;
  end;

  lane_t: record
    valid: boolean;
    logical: logical_t;
    mapped: boolean;
    unit: unit_t;
    pending: boolean;
  end;

  beat_t: record
    valid: boolean;
    slot: slot_t;
    last: boolean;
    lane: array [lane_index_t] of lane_t;
  end;

  map_t: record
    mapped: boolean;
    unit: unit_t;
  end;

  map_array_t: array [logical_t] of map_t;

  request_t: record
    valid: boolean;
    source: requester_t;
    slot: slot_t;
    logical: logical_t;
  end;

  answer_t: record
    valid: boolean;
    target: requester_t;
    slot: slot_t;
    logical: logical_t;
    unit: unit_t;
  end;

  choice_t: record
    valid: boolean;
    slot: slot_t;
    logical: logical_t;
  end;

  grant_t: record
    valid: boolean;
    unit: unit_t;
  end;

  last_t: record
    valid: boolean;
    slot: slot_t;
  end;

  fill_t: record
    busy: boolean;
    slot: slot_t;
    next: logical_t;
    asked: boolean;
  end;

  drain_t: record
    busy: boolean;
    slot: slot_t;
    pos: 0..SIZE;
    returning: boolean;
    unit: unit_t;
    delay: 0..RETURN_DELAY;
  end;

var
  slots: array [slot_t] of slot_rec_t;
  table: array [unit_t] of entry_t;
  queue: array [0..SLOTS-1] of slot_t;
  queue_len: 0..SLOTS;
  head_valid: boolean;
  port: beat_t;
  p2: beat_t;
  p3: beat_t;
  p3_map: map_array_t;
  held: beat_t;
  skid: beat_t;
  adv: boolean;
  asked: boolean;
  alloc_last: last_t;
  request: request_t;
  fill_first: boolean;
  answer: answer_t;
  fill: fill_t;
  drain: drain_t;
  waited: 0..WAIT_BOUND;
  recent: grant_t;
  background: choice_t;

-- Table lookups

-- The design's view leaves out last cycle's grant when the table is written late.
function seen_held(u: unit_t): boolean;
begin
  if !table[u].held then
    return false;
  endif;
  if BUG_TABLE_WRITE_LATE & recent.valid then
    if recent.unit = u then
      return false;
    endif;
  endif;
  return true;
end;

procedure lookup(s: slot_t; l: logical_t; var found: boolean; var u: unit_t);
begin
  found := false;
  for v: unit_t do
    if seen_held(v) then
      if table[v].slot = s & table[v].logical = l then
        found := true;
        u := v;
      endif;
    endif;
  endfor;
end;

function mapped_in_table(s: slot_t; l: logical_t): boolean;
var found: boolean;
var u: unit_t;
begin
  lookup(s, l, found, u);
  return found;
end;

function holds(s: slot_t; l: logical_t; u: unit_t): boolean;
begin
  return table[u].held & table[u].slot = s & table[u].logical = l;
end;

function held_anywhere(s: slot_t; l: logical_t): boolean;
begin
  return exists u: unit_t do holds(s, l, u) endexists;
end;

function free_units(): 0..UNITS;
var n: 0..UNITS;
begin
  n := 0;
  for u: unit_t do
    if !seen_held(u) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function returning_now(u: unit_t): boolean;
begin
  return drain.busy & drain.returning & drain.delay = 0 & drain.unit = u;
end;

-- Free units are referenced nowhere, so every choice among them is the same up to symmetry.
procedure pick_free(taken: array [unit_t] of boolean; var found: boolean; var u: unit_t);
begin
  found := false;
  for v: unit_t do
    if !found & (!seen_held(v) | (BUG_RETURN_FREES_EARLY & returning_now(v))) & !taken[v] then
      found := true;
      u := v;
    endif;
  endfor;
end;

procedure release(u: unit_t);
begin
  undefine table[u];
  table[u].held := false;
end;

-- Slot and beat helpers

function admitted_units(): 0..SLOTS*SIZE;
var sum: 0..SLOTS*SIZE;
begin
  sum := 0;
  for s: slot_t do
    if slots[s].state = FILL | slots[s].state = ACTIVE then
      sum := sum + slots[s].size;
    endif;
  endfor;
  return sum;
end;

function admit_now(): boolean;
begin
  return head_valid & queue_len > 0 & admitted_units() + slots[queue[0]].size <= UNITS;
end;

function mask_has(mask: mask_t; l: logical_t): boolean;
var rest: mask_t;
begin
  rest := mask;
  for i: logical_t do
    if i = l then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

function admission_grants(mask: mask_t): 0..SIZE;
var n: 0..SIZE;
begin
  n := 0;
  if admit_now() then
    for l: logical_t do
      if l < slots[queue[0]].size & mask_has(mask, l) then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function uses(var b: beat_t; l: logical_t): boolean;
begin
  return b.valid & exists i: lane_index_t do b.lane[i].valid & b.lane[i].logical = l endexists;
end;

function unmapped_lanes(var b: beat_t): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  if b.valid then
    for i: lane_index_t do
      if b.lane[i].valid & !b.lane[i].mapped then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

procedure drain_end();
begin
  alias s: drain.slot do
    undefine slots[s];
    slots[s].state := IDLE;
  endalias;
  undefine drain;
  drain.busy := false;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure first_unmapped(var b: beat_t; var found: boolean; var s: slot_t; var l: logical_t);
begin
  if b.valid & !found then
    for i: lane_index_t do
      if !found & b.lane[i].valid & !b.lane[i].mapped then
        found := true;
        s := b.slot;
        l := b.lane[i].logical;
      endif;
    endfor;
  endif;
end;

-- Requests of the lane register and the fill

procedure lane_request(var ask: boolean; var s: slot_t; var l: logical_t);
var found: boolean;
begin
  found := false;
  if BUG_SKID_FIRST then
    first_unmapped(skid, found, s, l);
    first_unmapped(held, found, s, l);
  else
    first_unmapped(held, found, s, l);
    first_unmapped(skid, found, s, l);
  endif;
  ask := found & !asked;
end;

function lane_asks(): boolean;
var ask: boolean;
var s: slot_t;
var l: logical_t;
begin
  lane_request(ask, s, l);
  return ask;
end;

function fill_asks(): boolean;
begin
  return fill.busy & !fill.asked & !mapped_in_table(fill.slot, fill.next);
end;

procedure apply_answer(var b: beat_t);
var done: boolean;
begin
  done := false;
  if answer.valid & b.valid then
    if b.slot = answer.slot | BUG_LANE_ANY_SLOT then
      for i: lane_index_t do
        if b.lane[i].valid & !b.lane[i].mapped & b.lane[i].logical = answer.logical
           & !(BUG_ANSWER_ONE_LANE & done) then
          b.lane[i].mapped := true;
          b.lane[i].unit := answer.unit;
          done := true;
        endif;
      endfor;
    endif;
  endif;
end;

-- Guards of a clock cycle

-- The front pipeline stalls for the context write of an allocation being armed.
function arming(): boolean;
begin
  return exists s: slot_t do slots[s].state = WAIT endexists;
end;

function accept_ok(accept: boolean): boolean;
begin
  return !accept
         | (held.valid
            & exists i: lane_index_t do
                held.lane[i].valid & held.lane[i].pending & held.lane[i].mapped
              endexists);
end;

function mask_ok(mask: mask_t): boolean;
var top: mask_t;
begin
  if !admit_now() then
    return mask = 0;
  endif;
  top := 0;
  for l: logical_t do
    if l < slots[queue[0]].size then
      top := top * 2 + 1;
    endif;
  endfor;
  return mask <= top;
end;

-- Background grants go to the lowest unmapped logical unit of any slot in FILL or ACTIVE,
-- in every cycle the pool allows, which covers the cursor's order.
function lowest_unmapped(s: slot_t): logical_t;
begin
  for l: logical_t do
    if l < slots[s].size & !mapped_in_table(s, l) then
      return l;
    endif;
  endfor;
  return 0;
end;

function background_ok(s: slot_t; mask: mask_t): boolean;
begin
  return !request.valid
         & (slots[s].state = FILL | slots[s].state = ACTIVE
            | (BUG_GRANT_TO_DRAIN & slots[s].state = DRAIN))
         & exists l: logical_t do l < slots[s].size & !mapped_in_table(s, l) endexists
         & free_units() > admission_grants(mask)
         & !lane_asks() & !fill_asks();
end;

-- One clock cycle


procedure clock(stall: boolean; accept: boolean; mask: mask_t);
var admitting: boolean;
var head: slot_t;
var taken: array [unit_t] of boolean;
var untaken: array [unit_t] of boolean;
var admit_unit: array [logical_t] of grant_t;
var lane_ask: boolean;
var lane_slot: slot_t;
var lane_logical: logical_t;
var fill_ask: boolean;
var lane_taken: boolean;
var fill_taken: boolean;
var found: boolean;
var u: unit_t;
var serve: boolean;
var refused: boolean;
var fresh: grant_t;
var fresh_slot: slot_t;
var fresh_logical: logical_t;
var next_answer: answer_t;
var now_map: map_array_t;
var incoming: beat_t;
var moved_held: beat_t;
var moved_skid: beat_t;
var next_held: beat_t;
var next_skid: beat_t;
var leave: boolean;
var load_from_skid: boolean;
var load_from_input: boolean;
var skid_from_input: boolean;
var any_free: boolean;
begin
  -- Admit the queue head
  admitting := admit_now();
  for v: unit_t do
    taken[v] := false;
    untaken[v] := false;
  endfor;
  for l: logical_t do
    undefine admit_unit[l];
    admit_unit[l].valid := false;
  endfor;
  if admitting then
    head := queue[0];
    for l: logical_t do
      if l < slots[head].size & mask_has(mask, l) then
        pick_free(taken, found, u);
        if found then
          taken[u] := true;
          admit_unit[l].valid := true;
          admit_unit[l].unit := u;
        endif;
      endif;
    endfor;
  endif;

  -- Take a new request, in turns
  lane_request(lane_ask, lane_slot, lane_logical);
  fill_ask := fill_asks();
  lane_taken := lane_ask & (!fill_ask | !fill_first);
  fill_taken := fill_ask & !lane_taken;

  -- Serve the held request, or grant in the background
  undefine fresh;
  fresh.valid := false;
  undefine next_answer;
  next_answer.valid := false;
  serve := false;
  refused := false;
  if request.valid then
    lookup(request.slot, request.logical, found, u);
    if !found | BUG_HIT_GRANTS then
      if BUG_ADMIT_SHARES_FREE then
        pick_free(untaken, found, u);
      else
        pick_free(taken, found, u);
      endif;
      if found then
        fresh.valid := true;
        fresh.unit := u;
        fresh_slot := request.slot;
        fresh_logical := request.logical;
      endif;
    endif;
    serve := found;
    refused := !found;
    if serve then
      next_answer.valid := true;
      next_answer.target := request.source;
      next_answer.slot := request.slot;
      next_answer.logical := request.logical;
      next_answer.unit := u;
    endif;
  elsif background.valid then
    pick_free(taken, found, u);
    fresh.valid := true;
    fresh.unit := u;
    fresh_slot := background.slot;
    fresh_logical := background.logical;
    next_answer.valid := true;
    next_answer.target := BACKGROUND;
    next_answer.slot := background.slot;
    next_answer.logical := background.logical;
    next_answer.unit := u;
  endif;
  if fresh.valid then
    if table[fresh.unit].held then
      error "unit granted while held";
    endif;
  endif;

  -- Add this cycle's answer to the map in front of P3
  undefine now_map;
  for l: logical_t do
    if uses(p3, l) then
      now_map[l] := p3_map[l];
      if answer.valid & !BUG_NO_P3_ANSWER then
        if (answer.slot = p3.slot | BUG_P3_ANY_SLOT) & answer.logical = l then
          now_map[l].mapped := true;
          now_map[l].unit := answer.unit;
        endif;
      endif;
    endif;
  endfor;

  -- Check the beat that leaves P3
  clear_beat(incoming);
  if adv & p3.valid then
    incoming := p3;
    for i: lane_index_t do
      if p3.lane[i].valid then
        alias m: now_map[p3.lane[i].logical] do
          incoming.lane[i].pending := true;
          incoming.lane[i].mapped := m.mapped;
          if m.mapped then
            if !holds(p3.slot, p3.lane[i].logical, m.unit) then
              error "a beat leaves P3 with a unit that its slot does not hold";
            endif;
            incoming.lane[i].unit := m.unit;
          endif;
        endalias;
      endif;
    endfor;
  endif;

  -- Issue the writes of the held beat
  moved_held := held;
  leave := false;
  if accept then
    for i: lane_index_t do
      alias x: moved_held.lane[i] do
        if x.valid & x.pending & x.mapped then
          if !holds(held.slot, x.logical, x.unit) then
            error "a write goes to a unit that its slot does not hold";
          endif;
          x.pending := false;
        endif;
      endalias;
    endfor;
    leave := forall i: lane_index_t do !moved_held.lane[i].valid | !moved_held.lane[i].pending endforall;
  endif;

  -- Give the answer to both buffers
  apply_answer(moved_held);
  moved_skid := skid;
  apply_answer(moved_skid);

  -- Count the cycles the held beat waits with a unit free
  any_free := exists v: unit_t do !table[v].held endexists;
  if !held.valid | leave | unmapped_lanes(moved_held) < unmapped_lanes(held) then
    waited := 0;
  elsif unmapped_lanes(held) > 0 & any_free then
    if waited = WAIT_BOUND then
      error "a held beat waits too long with a unit free";
    endif;
    waited := waited + 1;
  endif;

  -- Move the beats through the lane register
  load_from_skid := (!held.valid | leave) & skid.valid;
  load_from_input := (!held.valid | leave) & !skid.valid & adv & p3.valid;
  skid_from_input := adv & p3.valid & !load_from_input;
  if skid_from_input & skid.valid & !load_from_skid then
    error "a beat overwrites the skid";
  endif;
  if load_from_skid then
    next_held := moved_skid;
  elsif load_from_input then
    next_held := incoming;
  elsif held.valid & !leave then
    next_held := moved_held;
  else
    clear_beat(next_held);
  endif;
  if skid_from_input then
    next_skid := incoming;
  elsif skid.valid & !load_from_skid then
    next_skid := moved_skid;
  else
    clear_beat(next_skid);
  endif;
  if load_from_skid | load_from_input then
    waited := 0;
  endif;

  -- Announce the end of an allocation and enter DRAIN
  if alloc_last.valid then
    if slots[alloc_last.slot].state = ACTIVE then
      slots[alloc_last.slot].state := DRAIN;
    endif;
  endif;
  undefine alloc_last;
  alloc_last.valid := false;
  if leave & held.last then
    alloc_last.valid := true;
    alloc_last.slot := held.slot;
  endif;
  held := next_held;
  skid := next_skid;

  -- Advance the front pipeline, reading the map in P2
  if adv then
    p3 := p2;
    undefine p3_map;
    for l: logical_t do
      if uses(p2, l) then
        lookup(p2.slot, l, found, u);
        p3_map[l].mapped := found;
        if found then
          p3_map[l].unit := u;
        endif;
      endif;
    endfor;
    clear_beat(p2);
    if port.valid then
      if slots[port.slot].state = ACTIVE then
        p2 := port;
        clear_beat(port);
      endif;
    endif;
  else
    p3_map := now_map;
  endif;
  if !p3.valid then
    undefine p3_map;
  endif;

  -- Write the grants into the table, the admission's first
  for l: logical_t do
    if admit_unit[l].valid then
      table[admit_unit[l].unit].held := true;
      table[admit_unit[l].unit].slot := head;
      table[admit_unit[l].unit].logical := l;
    endif;
  endfor;
  if fresh.valid then
    if !taken[fresh.unit] then
      table[fresh.unit].held := true;
      table[fresh.unit].slot := fresh_slot;
      table[fresh.unit].logical := fresh_logical;
    endif;
  endif;
  if BUG_TABLE_WRITE_LATE then
    recent := fresh;
  endif;

  -- Register the answer and the next request
  if asked then
    if (answer.valid & answer.target = LANE)
       | (refused & request.source = LANE & !BUG_REFUSAL_KEEPS_ASKED) then
      asked := false;
    endif;
  endif;
  if fill.busy & fill.asked then
    if (answer.valid & answer.target = FILLER) | (refused & request.source = FILLER) then
      fill.asked := false;
    endif;
  endif;
  answer := next_answer;
  undefine request;
  request.valid := false;
  if lane_taken then
    request.valid := true;
    request.source := LANE;
    request.slot := lane_slot;
    request.logical := lane_logical;
    asked := true;
    fill_first := true;
  elsif fill_taken then
    request.valid := true;
    request.source := FILLER;
    request.slot := fill.slot;
    request.logical := fill.next;
    fill.asked := true;
    fill_first := false;
  endif;

  -- Leave the admission queue
  head_valid := !admitting & queue_len > 0;
  if admitting then
    if slots[head].retx then
      slots[head].state := FILL;
    else
      slots[head].state := ACTIVE;
    endif;
    undefine slots[head].retx;
    for i: 0..SLOTS-2 do
      if i + 1 < queue_len then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_len := queue_len - 1;
    undefine queue[queue_len];
  endif;

  -- Return a unit the drain has passed
  -- A grant of the same cycle wins, as in the table's write order.
  if drain.busy & drain.returning then
    if drain.delay = 0 then
      if !taken[drain.unit] & !(fresh.valid & fresh.unit = drain.unit) then
        release(drain.unit);
      endif;
      undefine drain.unit;
      undefine drain.delay;
      drain.returning := false;
      if drain.pos = slots[drain.slot].size then
        drain_end();
      endif;
    else
      drain.delay := drain.delay - 1;
    endif;
  endif;

  -- Register the advance enable
  if BUG_NO_BACKPRESSURE then
    adv := !stall;
  else
    adv := !(held.valid & skid.valid) & !stall;
  endif;
end;

startstate
  for s: slot_t do
    undefine slots[s];
    slots[s].state := IDLE;
  endfor;
  for u: unit_t do
    release(u);
  endfor;
  undefine queue;
  queue_len := 0;
  head_valid := false;
  clear_beat(port);
  clear_beat(p2);
  clear_beat(p3);
  undefine p3_map;
  clear_beat(held);
  clear_beat(skid);
  adv := false;
  asked := false;
  undefine alloc_last;
  alloc_last.valid := false;
  undefine request;
  request.valid := false;
  fill_first := false;
  undefine answer;
  answer.valid := false;
  undefine fill;
  fill.busy := false;
  undefine drain;
  drain.busy := false;
  waited := 0;
  undefine recent;
  recent.valid := false;
  undefine background;
endstartstate;

-- Clock

ruleset stall: boolean; accept: boolean; mask: mask_t do
  rule "clock"
    (!stall | arming()) & accept_ok(accept) & mask_ok(mask)
  ==>
    background.valid := false;
    clock(stall, accept, mask);
    undefine background;
  endrule;
endruleset;

ruleset stall: boolean; accept: boolean; mask: mask_t; s: slot_t do
  rule "clock with a background grant"
    background_ok(s, mask) & (!stall | arming()) & accept_ok(accept) & mask_ok(mask)
  ==>
    background.valid := true;
    background.slot := s;
    background.logical := lowest_unmapped(s);
    clock(stall, accept, mask);
    undefine background;
  endrule;
endruleset;

-- Software and the detector, between cycles

ruleset s: slot_t; size: size_t; retx: boolean do
  rule "commit"
    slots[s].state = IDLE
  ==>
    slots[s].state := WAIT;
    slots[s].size := size;
    slots[s].retx := retx;
    slots[s].left := BEATS;
    queue[queue_len] := s;
    queue_len := queue_len + 1;
  endrule;
endruleset;

-- Lane 1 is absent when its logical unit is SIZE.
ruleset s: slot_t; first: logical_t; second: 0..SIZE do
  rule "detector offers a beat"
    !port.valid & (slots[s].state = FILL | slots[s].state = ACTIVE) & slots[s].left > 0
    & first < slots[s].size & (second = SIZE | second < slots[s].size)
  ==>
    port.valid := true;
    port.slot := s;
    port.lane[0].valid := true;
    port.lane[0].logical := first;
    port.lane[1].valid := second != SIZE;
    if second != SIZE then
      port.lane[1].logical := second;
    endif;
    slots[s].left := slots[s].left - 1;
    port.last := slots[s].left = 0;
  endrule;
endruleset;

-- Fill

ruleset s: slot_t do
  rule "fill starts"
    !fill.busy & slots[s].state = FILL
  ==>
    fill.busy := true;
    fill.slot := s;
    fill.next := 0;
    fill.asked := false;
  endrule;
endruleset;

rule "fill writes a unit"
  fill.busy & mapped_in_table(fill.slot, fill.next)
==>
  if fill.next + 1 = slots[fill.slot].size then
    slots[fill.slot].state := ACTIVE;
    undefine fill;
    fill.busy := false;
  else
    fill.next := fill.next + 1;
  endif;
endrule;

-- Drain

ruleset s: slot_t do
  rule "drain passes a logical unit"
    slots[s].state = DRAIN & !(drain.busy & drain.slot != s)
    & !(drain.busy & drain.returning)
  ==>
  var found_unit: boolean;
  var return_unit: unit_t;
  begin
    if !drain.busy then
      drain.busy := true;
      drain.slot := s;
      drain.pos := 0;
      drain.returning := false;
    endif;
    lookup(s, drain.pos, found_unit, return_unit);
    if found_unit then
      drain.returning := true;
      drain.unit := return_unit;
      drain.delay := RETURN_DELAY;
    endif;
    drain.pos := drain.pos + 1;
    if drain.pos = slots[s].size & !drain.returning then
      drain_end();
    endif;
  endrule;
endruleset;

-- Properties

invariant "a slot holds each logical unit at most once"
  forall u: unit_t do forall v: unit_t do
    (u != v & table[u].held & table[v].held)
    -> (table[u].slot != table[v].slot | table[u].logical != table[v].logical)
  endforall endforall;

invariant "an IDLE slot holds no unit"
  forall u: unit_t do
    table[u].held -> slots[table[u].slot].state != IDLE
  endforall;

invariant "an answer names the unit that the table holds for it"
  answer.valid -> holds(answer.slot, answer.logical, answer.unit);

-- A lane that missed a grant is only allowed while that grant is being announced.
function announced(s: slot_t; l: logical_t): boolean;
begin
  return answer.valid & answer.slot = s & answer.logical = l;
end;

function lanes_current(var b: beat_t): boolean;
begin
  return !b.valid
         | forall i: lane_index_t do
             !(b.lane[i].valid & !b.lane[i].mapped)
             | !held_anywhere(b.slot, b.lane[i].logical)
             | announced(b.slot, b.lane[i].logical)
           endforall;
end;

invariant "every grant reaches the beats that wait for it"
  lanes_current(held) & lanes_current(skid)
  & (!p3.valid
     | forall l: logical_t do
         !uses(p3, l) | p3_map[l].mapped | !held_anywhere(p3.slot, l) | announced(p3.slot, l)
       endforall);

invariant "a requester that waits has its request or answer in flight"
  (asked -> ((request.valid & request.source = LANE) | (answer.valid & answer.target = LANE)))
  & ((fill.busy & fill.asked)
     -> ((request.valid & request.source = FILLER) | (answer.valid & answer.target = FILLER)));
