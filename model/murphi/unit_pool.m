-- Soft-buffer unit pool

const
  SLOTS: 2;
  UNITS: 3;
  BEATS: 2;
  WRITES: 2;
  RESETS: 1;
  -- the fill DMA keeps the detector's ordering rule
  FILL_ORDER_RULE: true;
  -- grant any free unit at any time, in place of the home and lowest-free rules
  ANY_FREE_UNIT: false;
  -- forget the data tags and the transmission type where nothing reads them
  DROP_DEAD_DATA: false;
  -- planted faults, all false in the design
  BUG_ADMIT_AT_ONCE: false;
  BUG_RETURN_BEFORE_READ: false;
  BUG_DETECTOR_ANY_ORDER: false;
  -- the detector rule skips allocations between the oldest with beats left and the one sent
  BUG_DETECTOR_FRONT_ONLY: false;
  BUG_REGRANT_HELD_PAIR: false;
  BUG_IDLE_BEFORE_RETURN: false;

type
  slot_t: scalarset(SLOTS);
  unit_t: 0..UNITS-1;
  unit_or_none_t: 0..UNITS;
  size_t: 1..UNITS;
  count_t: 0..SLOTS*UNITS;
  sent_t: 0..BEATS;
  list_len_t: 0..SLOTS;
  slot_list_t: array [0..SLOTS-1] of slot_t;
  state_t: enum { IDLE, ARMING, WAIT, FILL, ACTIVE, DRAIN };

  slot_rec_t: record
    state: state_t;
    size: size_t;
    home: unit_t;
    retx: boolean;
    sent: sent_t;
    fill_sent: boolean;
  end;

  entry_t: record
    held: boolean;
    slot: slot_t;
    logical: unit_t;
  end;

  tag_t: record
    valid: boolean;
    slot: slot_t;
  end;

  lane_t: record
    logical: unit_t;
    mapped: boolean;
    unit: unit_t;
  end;

  beat_t: record
    valid: boolean;
    slot: slot_t;
    lanes: 1..2;
    lane: array [0..1] of lane_t;
    last: boolean;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    logical: unit_t;
    unit: unit_t;
  end;

  fill_t: record
    busy: boolean;
    slot: slot_t;
    next: unit_t;
    have: boolean;
    unit: unit_t;
  end;

  drain_t: record
    busy: boolean;
    slot: slot_t;
    map: array [unit_t] of unit_or_none_t;
    pos: 0..UNITS;
    returning: unit_or_none_t;
  end;

var
  slots: array [slot_t] of slot_rec_t;
  table: array [unit_t] of entry_t;
  tags: array [unit_t] of tag_t;
  commits: slot_list_t;
  commit_len: list_len_t;
  queue: slot_list_t;
  queue_len: list_len_t;
  admitted: count_t;
  drains: slot_list_t;
  drain_len: list_len_t;
  port: beat_t;
  lane_reg: beat_t;
  writes: array [0..WRITES-1] of write_t;
  fill: fill_t;
  drain: drain_t;
  resets_left: 0..RESETS;

-- Table and list helpers

function find(s: slot_t; l: unit_t): unit_or_none_t;
begin
  for u: unit_t do
    if table[u].held & table[u].slot = s & table[u].logical = l then
      return u;
    endif;
  endfor;
  return UNITS;
end;

function free_unit(s: slot_t; l: unit_t): unit_or_none_t;
var home: unit_t;
begin
  home := (slots[s].home + l) % UNITS;
  if !table[home].held then
    return home;
  endif;
  for u: unit_t do
    if !table[u].held then
      return u;
    endif;
  endfor;
  return UNITS;
end;

-- An answer is possible when the pair is held or a unit is free.
function answer(s: slot_t; l: unit_t): unit_or_none_t;
begin
  if !BUG_REGRANT_HELD_PAIR & find(s, l) != UNITS then
    return find(s, l);
  endif;
  -- Leave the grant to the rule for any free unit, which includes this one.
  if ANY_FREE_UNIT & !BUG_REGRANT_HELD_PAIR then
    return UNITS;
  endif;
  return free_unit(s, l);
end;

procedure grant(u: unit_t; s: slot_t; l: unit_t);
begin
  if table[u].held then
    error "unit granted while held";
  endif;
  for w: 0..WRITES-1 do
    if writes[w].valid then
      if writes[w].unit = u then
        error "unit granted with a write in flight";
      endif;
    endif;
  endfor;
  table[u].held := true;
  table[u].slot := s;
  table[u].logical := l;
  tags[u].valid := false;
  undefine tags[u].slot;
end;

-- Drop the tag of a returned unit, because its data is cleared before anyone can read it.
procedure release(u: unit_t);
begin
  tags[u].valid := false;
  undefine tags[u].slot;
  table[u].held := false;
  undefine table[u].slot;
  undefine table[u].logical;
end;

function position(list: slot_list_t; len: list_len_t; s: slot_t): list_len_t;
begin
  for i: 0..SLOTS-1 do
    if i < len then
      if list[i] = s then
        return i;
      endif;
    endif;
  endfor;
  return len;
end;

procedure remove(var list: slot_list_t; var len: list_len_t; s: slot_t);
var found: boolean;
begin
  found := false;
  for i: 0..SLOTS-2 do
    if i + 1 < len then
      if list[i] = s then
        found := true;
      endif;
      if found then
        list[i] := list[i + 1];
      endif;
    endif;
  endfor;
  len := len - 1;
  undefine list[len];
end;

function busy(s: slot_t): boolean;
begin
  return slots[s].state != IDLE & slots[s].state != DRAIN;
end;

-- Units of every allocation committed up to and including s that is not in DRAIN.
function units_up_to(s: slot_t): count_t;
var sum: count_t;
begin
  sum := 0;
  for i: 0..SLOTS-1 do
    if i <= position(commits, commit_len, s) & i < commit_len then
      if busy(commits[i]) then
        sum := sum + slots[commits[i]].size;
      endif;
    endif;
  endfor;
  return sum;
end;

-- The detector may send a beat of s ahead of an earlier allocation that has
-- beats left only if every allocation up to s fits in the pool.
function may_send(s: slot_t): boolean;
var earlier: boolean;
var sum: count_t;
begin
  earlier := false;
  sum := slots[s].size;
  for i: 0..SLOTS-1 do
    if i < position(commits, commit_len, s) then
      if busy(commits[i]) then
        if !(BUG_DETECTOR_FRONT_ONLY & earlier) then
          sum := sum + slots[commits[i]].size;
        endif;
        if slots[commits[i]].sent < BEATS then
          earlier := true;
        endif;
      endif;
    endif;
  endfor;
  return !earlier | sum <= UNITS;
end;

function may_fill(s: slot_t): boolean;
var earlier: boolean;
begin
  earlier := false;
  for i: 0..SLOTS-1 do
    if i < position(commits, commit_len, s) then
      if busy(commits[i]) & slots[commits[i]].retx & !slots[commits[i]].fill_sent then
        earlier := true;
      endif;
    endif;
  endfor;
  return !earlier | units_up_to(s) <= UNITS;
end;

function free_writes(): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for w: 0..WRITES-1 do
    if !writes[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function writes_of(s: slot_t): boolean;
begin
  for w: 0..WRITES-1 do
    if writes[w].valid then
      if writes[w].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function admitted_units(): count_t;
var sum: count_t;
begin
  sum := 0;
  for s: slot_t do
    if slots[s].state = FILL | slots[s].state = ACTIVE then
      sum := sum + slots[s].size;
    endif;
  endfor;
  return sum;
end;

procedure issue(s: slot_t; l: unit_t; u: unit_t);
var placed: boolean;
begin
  if !table[u].held | table[u].slot != s | table[u].logical != l then
    error "write to a unit that its slot does not hold";
  endif;
  placed := false;
  for w: 0..WRITES-1 do
    if !placed & !writes[w].valid then
      writes[w].valid := true;
      writes[w].slot := s;
      writes[w].logical := l;
      writes[w].unit := u;
      placed := true;
    endif;
  endfor;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_all();
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := IDLE;
  endfor;
  for u: unit_t do
    undefine table[u];
    table[u].held := false;
    undefine tags[u];
    tags[u].valid := false;
  endfor;
  undefine commits;
  commit_len := 0;
  undefine queue;
  queue_len := 0;
  admitted := 0;
  undefine drains;
  drain_len := 0;
  clear_beat(port);
  clear_beat(lane_reg);
  for w: 0..WRITES-1 do
    undefine writes[w];
    writes[w].valid := false;
  endfor;
  undefine fill;
  fill.busy := false;
  undefine drain;
  drain.busy := false;
end;

startstate
  clear_all();
  resets_left := RESETS;
endstartstate;

-- Commit and arming

ruleset s: slot_t; size: size_t; home: unit_t; retx: boolean do
  rule "commit"
    slots[s].state = IDLE & !exists t: slot_t do slots[t].state = ARMING endexists
    & (!ANY_FREE_UNIT | home = 0)
  ==>
    slots[s].state := ARMING;
    slots[s].size := size;
    slots[s].home := home;
    slots[s].retx := retx;
    slots[s].sent := 0;
    slots[s].fill_sent := !retx;
    commits[commit_len] := s;
    commit_len := commit_len + 1;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "arming done"
    slots[s].state = ARMING
  ==>
    slots[s].state := WAIT;
    queue[queue_len] := s;
    queue_len := queue_len + 1;
  endrule;
endruleset;

-- Admission in commit order

rule "admit"
  queue_len > 0
  & (BUG_ADMIT_AT_ONCE | admitted + slots[queue[0]].size <= UNITS)
==>
  alias s: queue[0] do
    admitted := admitted + slots[s].size;
    for l: unit_t do
      if !ANY_FREE_UNIT & l < slots[s].size then
        if !table[(slots[s].home + l) % UNITS].held then
          grant((slots[s].home + l) % UNITS, s, l);
        endif;
      endif;
    endfor;
    if slots[s].retx then
      slots[s].state := FILL;
    else
      slots[s].state := ACTIVE;
    endif;
  endalias;
  remove(queue, queue_len, queue[0]);
endrule;

-- Grants of any free unit

ruleset s: slot_t; l: unit_t; u: unit_t do
  rule "pool grants a free unit"
    ANY_FREE_UNIT
    & (slots[s].state = FILL | slots[s].state = ACTIVE)
    & l < slots[s].size & find(s, l) = UNITS & !table[u].held
  ==>
    grant(u, s, l);
  endrule;
endruleset;

-- Detector sends one beat

ruleset s: slot_t; l: unit_t; lanes: 1..2 do
  rule "detector sends beat"
    !port.valid & busy(s) & slots[s].sent < BEATS
    & l + lanes <= slots[s].size
    & (BUG_DETECTOR_ANY_ORDER | may_send(s))
  ==>
    port.valid := true;
    port.slot := s;
    port.lanes := lanes;
    for i: 0..1 do
      if i < lanes then
        port.lane[i].logical := l + i;
        port.lane[i].mapped := false;
      endif;
    endfor;
    slots[s].sent := slots[s].sent + 1;
    port.last := slots[s].sent = BEATS;
  endrule;
endruleset;

-- Ingress pipeline

rule "port takes beat"
  port.valid & !lane_reg.valid
  & slots[port.slot].state != ARMING & slots[port.slot].state != WAIT
  & slots[port.slot].state != FILL
==>
  if slots[port.slot].state != ACTIVE then
    error "ingress beat dropped";
  endif;
  lane_reg := port;
  for i: 0..1 do
    if i < lane_reg.lanes then
      if find(lane_reg.slot, lane_reg.lane[i].logical) != UNITS then
        lane_reg.lane[i].mapped := true;
        lane_reg.lane[i].unit := find(lane_reg.slot, lane_reg.lane[i].logical);
      endif;
    endif;
  endfor;
  clear_beat(port);
endrule;

function lowest_unmapped(): 0..2;
begin
  for i: 0..1 do
    if i < lane_reg.lanes then
      if !lane_reg.lane[i].mapped then
        return i;
      endif;
    endif;
  endfor;
  return 2;
end;

rule "pool answers lane register"
  lane_reg.valid & lowest_unmapped() < lane_reg.lanes
  & answer(lane_reg.slot, lane_reg.lane[lowest_unmapped()].logical) != UNITS
==>
  alias s: lane_reg.slot do
    -- Request the lowest unmapped logical unit.
    if !lane_reg.lane[0].mapped then
      alias l: lane_reg.lane[0].logical do
        if find(s, l) = UNITS | BUG_REGRANT_HELD_PAIR then
          grant(answer(s, l), s, l);
        endif;
        for i: 0..1 do
          if i < lane_reg.lanes then
            if lane_reg.lane[i].logical = l then
              lane_reg.lane[i].mapped := true;
              lane_reg.lane[i].unit := find(s, l);
            endif;
          endif;
        endfor;
      endalias;
    else
      alias l: lane_reg.lane[1].logical do
        if find(s, l) = UNITS | BUG_REGRANT_HELD_PAIR then
          grant(answer(s, l), s, l);
        endif;
        lane_reg.lane[1].mapped := true;
        lane_reg.lane[1].unit := find(s, l);
      endalias;
    endif;
  endalias;
endrule;

rule "beat leaves lane register"
  lane_reg.valid & free_writes() >= lane_reg.lanes
  & forall i: 0..1 do i >= lane_reg.lanes | lane_reg.lane[i].mapped endforall
==>
  alias s: lane_reg.slot do
    for i: 0..1 do
      if i < lane_reg.lanes then
        issue(s, lane_reg.lane[i].logical, lane_reg.lane[i].unit);
      endif;
    endfor;
    if lane_reg.last then
      slots[s].state := DRAIN;
      admitted := admitted - slots[s].size;
      drains[drain_len] := s;
      drain_len := drain_len + 1;
    endif;
  endalias;
  clear_beat(lane_reg);
endrule;

-- Fill

ruleset s: slot_t do
  rule "fill DMA starts"
    !fill.busy
    & (slots[s].state = ARMING | slots[s].state = WAIT | slots[s].state = FILL)
    & slots[s].retx & !slots[s].fill_sent
    & (!FILL_ORDER_RULE | may_fill(s))
  ==>
    fill.busy := true;
    fill.slot := s;
    fill.next := 0;
    fill.have := false;
    slots[s].fill_sent := true;
  endrule;
endruleset;

rule "pool answers fill"
  fill.busy & !fill.have & slots[fill.slot].state = FILL
  & answer(fill.slot, fill.next) != UNITS
==>
  alias s: fill.slot do
    if find(s, fill.next) = UNITS | BUG_REGRANT_HELD_PAIR then
      grant(answer(s, fill.next), s, fill.next);
    endif;
    fill.have := true;
    fill.unit := find(s, fill.next);
  endalias;
endrule;

rule "fill word written"
  fill.busy & fill.have & free_writes() > 0
==>
  if slots[fill.slot].state != FILL then
    error "fill word for a slot not in FILL";
  endif;
  issue(fill.slot, fill.next, fill.unit);
  if fill.next + 1 = slots[fill.slot].size then
    slots[fill.slot].state := ACTIVE;
    if DROP_DEAD_DATA then
      slots[fill.slot].retx := false;
    endif;
    undefine fill;
    fill.busy := false;
  else
    fill.next := fill.next + 1;
    fill.have := false;
    undefine fill.unit;
  endif;
endrule;

-- Retire the oldest write

rule "write retires"
  writes[0].valid
==>
  alias x: writes[0] do
    if !table[x.unit].held | table[x.unit].slot != x.slot
       | table[x.unit].logical != x.logical then
      error "write to a unit that its slot does not hold";
    endif;
    if !DROP_DEAD_DATA then
      tags[x.unit].valid := true;
      tags[x.unit].slot := x.slot;
    endif;
  endalias;
  for w: 0..WRITES-2 do
    writes[w] := writes[w + 1];
  endfor;
  undefine writes[WRITES-1];
  writes[WRITES-1].valid := false;
endrule;

-- Drain

rule "drain starts"
  !drain.busy & drain_len > 0 & !writes_of(drains[0])
==>
  drain.busy := true;
  drain.slot := drains[0];
  drain.pos := 0;
  drain.returning := UNITS;
  for l: unit_t do
    if l < slots[drain.slot].size then
      drain.map[l] := find(drain.slot, l);
    else
      drain.map[l] := UNITS;
    endif;
  endfor;
  if BUG_RETURN_BEFORE_READ then
    for u: unit_t do
      if table[u].held & table[u].slot = drain.slot then
        release(u);
      endif;
    endfor;
  endif;
endrule;

-- Read a unit once both ports have taken the previous beat. The unit
-- before it is back by then, because its return takes two cycles and a unit
-- is 16 drain beats.
rule "drain reads unit"
  drain.busy & drain.pos < slots[drain.slot].size & drain.returning = UNITS
==>
  alias s: drain.slot do
    alias l: drain.pos do
      if drain.map[l] != UNITS then
        alias u: drain.map[l] do
          if !table[u].held | table[u].slot != s | table[u].logical != l then
            error "drain reads a unit that its slot does not hold";
          endif;
          for w: 0..WRITES-1 do
            if writes[w].valid then
              if writes[w].unit = u then
                error "drain reads a unit ahead of its write";
              endif;
            endif;
          endfor;
          if tags[u].valid then
            if tags[u].slot != s then
              error "drain reads data of another allocation";
            endif;
          endif;
          drain.returning := u;
        endalias;
        drain.map[l] := UNITS;
      endif;
    endalias;
  endalias;
  drain.pos := drain.pos + 1;
endrule;

rule "unit returns"
  drain.busy & drain.returning != UNITS
==>
  release(drain.returning);
  drain.returning := UNITS;
endrule;

rule "drain ends"
  drain.busy & drain.pos = slots[drain.slot].size
  & (BUG_IDLE_BEFORE_RETURN | drain.returning = UNITS)
==>
  alias s: drain.slot do
    slots[s].state := IDLE;
    remove(commits, commit_len, s);
    remove(drains, drain_len, s);
    undefine slots[s].size;
    undefine slots[s].home;
    undefine slots[s].retx;
    undefine slots[s].sent;
    undefine slots[s].fill_sent;
  endalias;
  undefine drain;
  drain.busy := false;
endrule;

-- Core reset

rule "core reset"
  resets_left > 0
==>
  clear_all();
  resets_left := resets_left - 1;
endrule;

-- Properties

invariant "an IDLE slot holds no unit"
  forall u: unit_t do
    table[u].held -> slots[table[u].slot].state != IDLE
  endforall;

invariant "a slot holds each logical unit at most once"
  forall u: unit_t do forall v: unit_t do
    (u < v & table[u].held & table[v].held)
    -> (table[u].slot != table[v].slot | table[u].logical != table[v].logical)
  endforall endforall;

invariant "admission count matches the admitted allocations"
  admitted = admitted_units();
