-- Slot protocol and commit crossing

const
  BEATS: 2;
  -- a new request waits for the previous acknowledge to fall
  WAIT_ACK_LOW: true;
  -- after a fabric reset no command is taken until both synchronizers are quiet
  QUIET_AFTER_RESET: true;
  -- the core acknowledge flop keeps its value through a core reset
  ACK_HAS_RESET: false;

type
  slot_state_t: enum { IDLE, ARMING, FILL, ACTIVE, DRAIN };
  fab_phase_t: enum { F_IDLE, F_QUIET, F_WAIT_ACK_LOW, F_REQ };
  count_t: 0..BEATS;

var
  -- fabric domain
  fab_in_reset: boolean;
  phase: fab_phase_t;
  req: boolean;
  ack_sync: boolean;
  stage_data: boolean;
  busy_sync: boolean;
  commit_id: boolean;
  commit_data: boolean;

  -- core domain
  core_in_reset: boolean;
  req_sync: boolean;
  ack: boolean;
  slot: slot_state_t;
  slot_retx: boolean;
  slot_id: boolean;
  fill_got: count_t;
  beats_got: count_t;

  -- senders on the core clock
  fill_waiting: count_t;
  beats_waiting: count_t;
  fill_to_send: count_t;
  beats_to_send: count_t;

  -- check state
  captured: boolean;
  captured_id: boolean;

startstate
  fab_in_reset := false;
  phase := F_IDLE;
  req := false;
  ack_sync := false;
  undefine stage_data;
  busy_sync := false;
  commit_id := false;
  undefine commit_data;
  core_in_reset := false;
  req_sync := false;
  ack := false;
  slot := IDLE;
  undefine slot_retx;
  undefine slot_id;
  fill_got := 0;
  beats_got := 0;
  fill_waiting := 0;
  beats_waiting := 0;
  fill_to_send := 0;
  beats_to_send := 0;
  captured := false;
  undefine captured_id;
endstartstate;

-- Software writes staging and the command

ruleset data: boolean do
  rule "software commit"
    !fab_in_reset & phase = F_IDLE & !busy_sync & slot = IDLE
    & fill_to_send = 0 & beats_to_send = 0 & fill_waiting = 0 & beats_waiting = 0
  ==>
    stage_data := data;
    commit_data := data;
    commit_id := !commit_id;
    if WAIT_ACK_LOW then
      phase := F_WAIT_ACK_LOW;
    else
      phase := F_REQ;
      req := true;
    endif;
  endrule;
endruleset;

rule "fabric raises request"
  !fab_in_reset & phase = F_WAIT_ACK_LOW & !ack_sync
==>
  req := true;
  phase := F_REQ;
endrule;

rule "fabric sees acknowledge"
  !fab_in_reset & phase = F_REQ & ack_sync
==>
  req := false;
  phase := F_IDLE;
  -- A cleared pending bit tells software the commit took effect.
  if !captured | captured_id != commit_id then
    error "commit lost: pending cleared without a capture";
  endif;
  if slot != IDLE then
    if slot_id = commit_id then
      if commit_data then
        fill_to_send := BEATS;
      endif;
      beats_to_send := BEATS;
    endif;
  endif;
endrule;

-- Synchronizers

rule "core samples request"
  req_sync != req
==>
  req_sync := req;
endrule;

rule "fabric samples acknowledge"
  ack_sync != ack
==>
  ack_sync := ack;
endrule;

rule "fabric samples busy"
  busy_sync != (slot != IDLE)
==>
  busy_sync := (slot != IDLE);
endrule;

-- Core commit intake

rule "core captures commit"
  !core_in_reset & req_sync & !ack
==>
  ack := true;
  if slot != IDLE & captured & captured_id = commit_id then
    error "one commit captured twice";
  endif;
  captured := true;
  captured_id := commit_id;
  if slot = IDLE then
    slot := ARMING;
    slot_retx := stage_data;
    slot_id := commit_id;
    fill_got := 0;
    beats_got := 0;
  endif;
endrule;

rule "core releases acknowledge"
  !core_in_reset & !req_sync & ack
==>
  ack := false;
endrule;

rule "slot armed"
  !core_in_reset & slot = ARMING
==>
  if slot_retx then
    slot := FILL;
  else
    slot := ACTIVE;
  endif;
endrule;

-- Senders

rule "fill beat sent"
  fill_to_send > 0
==>
  fill_to_send := fill_to_send - 1;
  fill_waiting := fill_waiting + 1;
endrule;

rule "ingress beat sent"
  beats_to_send > 0
==>
  beats_to_send := beats_to_send - 1;
  beats_waiting := beats_waiting + 1;
endrule;

-- Fill port

rule "fill beat at port"
  !core_in_reset & fill_waiting > 0 & slot != ARMING
==>
  switch slot
  case FILL:
    fill_waiting := fill_waiting - 1;
    fill_got := fill_got + 1;
    if fill_got = BEATS then
      slot := ACTIVE;
    endif;
  else
    error "fill beat for a slot that does not expect it";
  endswitch;
endrule;

-- Ingress port

rule "ingress beat at port"
  !core_in_reset & beats_waiting > 0 & slot != ARMING & slot != FILL
==>
  switch slot
  case ACTIVE:
    beats_waiting := beats_waiting - 1;
    beats_got := beats_got + 1;
    if beats_got = BEATS then
      slot := DRAIN;
    endif;
  else
    error "ingress beat for a slot that does not expect it";
  endswitch;
endrule;

-- Drain

rule "drain done"
  !core_in_reset & slot = DRAIN
==>
  if slot_retx & fill_got != BEATS then
    error "fill data lost";
  endif;
  if beats_got != BEATS then
    error "ingress data lost";
  endif;
  slot := IDLE;
endrule;

-- Resets, each alone

rule "core reset asserted"
  !core_in_reset & !fab_in_reset
==>
  core_in_reset := true;
  if ACK_HAS_RESET then
    ack := false;
  endif;
  slot := IDLE;
  undefine slot_retx;
  undefine slot_id;
  fill_got := 0;
  beats_got := 0;
  -- The senders are reset with the core and hold nothing afterwards.
  fill_waiting := 0;
  beats_waiting := 0;
  fill_to_send := 0;
  beats_to_send := 0;
endrule;

rule "core reset released"
  core_in_reset
==>
  core_in_reset := false;
endrule;

rule "fabric reset asserted"
  !fab_in_reset & !core_in_reset
==>
  fab_in_reset := true;
  if QUIET_AFTER_RESET then
    phase := F_QUIET;
  else
    phase := F_IDLE;
  endif;
  req := false;
endrule;

rule "fabric quiet after reset"
  !fab_in_reset & phase = F_QUIET & !req_sync & !ack & !ack_sync
==>
  phase := F_IDLE;
endrule;

rule "fabric reset released"
  fab_in_reset
==>
  fab_in_reset := false;
endrule;

invariant "request only while pending"
  req -> phase = F_REQ;

invariant "armed slot holds the committed data"
  slot = IDLE | phase != F_IDLE | fab_in_reset | isundefined(slot_id)
  | (slot_id = commit_id -> slot_retx = commit_data);
