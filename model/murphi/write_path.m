-- Bank write path, cycle by cycle

const
  LANES: 4;
  BANKS: 2;
  BYTES: 2;
  WORDS: 4;
  DEPTH: 2;
  BEATS: 2;
  SAT: 1;
  MAX_CYCLES: 40;
  -- 0: every address choice, 1: two LLRs per soft value in one word
  PATTERN: 0;
  -- planted faults, all false in the design
  BUG_MERGE_TAKEN: false;
  BUG_SAME_CYCLE_RANK: false;
  BUG_FENCE_QUEUE_ONLY: false;
  BUG_NO_WR_FORWARD: false;

type
  value_t: -SAT..SAT;
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  byte_t: 0..BYTES-1;
  word_t: 0..WORDS-1;
  choice_t: 0..3;
  beat_t: 0..BEATS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  word_data_t: array [byte_t] of value_t;
  word_mask_t: array [byte_t] of boolean;

  entry_t: record
    word: word_t;
    mask: word_mask_t;
    data: word_data_t;
  end;

  stage_t: record
    valid: boolean;
    fill: boolean;
    word: word_t;
    mask: word_mask_t;
    data: word_data_t;
    fwd_valid: boolean;
    fwd: word_data_t;
    rdata: word_data_t;
  end;

var
  addr: array [beat_t] of array [lane_t] of choice_t;
  mem: array [word_t] of word_data_t;
  row_valid: array [word_t] of boolean;
  queue: array [bank_t] of array [slot_t] of entry_t;
  qcount: array [bank_t] of count_t;
  pointer: array [bank_t] of lane_t;
  rd: array [bank_t] of stage_t;
  cb: array [bank_t] of stage_t;
  wr: array [bank_t] of stage_t;
  lr_valid: boolean;
  lr_beat: beat_t;
  lane_done: array [lane_t] of boolean;
  skid_valid: boolean;
  skid_beat: beat_t;
  adv: boolean;
  next_beat: 0..BEATS;
  fill_sent: boolean;
  fence: array [bank_t] of 0..DEPTH+3;
  fence_armed: boolean;
  drain_next: 0..2;
  cycle: 0..MAX_CYCLES;
  expected: array [word_t] of word_data_t;

-- Soft values used by the beats: word 0 (bank 0, row 0) bytes 0 and 1,
-- word 2 (bank 0, row 1) byte 0 and word 1 (bank 1, row 0) byte 0.

function word_of(choice: choice_t): word_t;
begin
  switch choice
  case 0, 1: return 0;
  case 2: return 2;
  else return 1;
  endswitch;
end;

function byte_of(choice: choice_t): byte_t;
begin
  if choice = 1 then return 1; endif;
  return 0;
end;

function bank_of(word: word_t): bank_t;
begin
  return word % 2;
end;

function llr(beat: beat_t; lane: lane_t): value_t;
begin
  if (beat + lane) % 3 = 2 then return -1; endif;
  return 1;
end;

function sat(a: -2*SAT..2*SAT): value_t;
begin
  if a > SAT then return SAT; endif;
  if a < -SAT then return -SAT; endif;
  return a;
end;

-- Occurrence rank of a lane among lower lanes with the same soft value
function rank_of(beat: beat_t; lane: lane_t): 0..LANES-1;
var r: 0..LANES-1;
begin
  r := 0;
  for j: lane_t do
    if j < lane & addr[beat][j] = addr[beat][lane] then r := r + 1; endif;
  endfor;
  return r;
end;

function is_leader(beat: beat_t; lane: lane_t): boolean;
begin
  for j: lane_t do
    if j < lane & word_of(addr[beat][j]) = word_of(addr[beat][lane])
       & rank_of(beat, j) = rank_of(beat, lane) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.fill;
  undefine s.word;
  undefine s.mask;
  undefine s.data;
  s.fwd_valid := false;
  undefine s.fwd;
  undefine s.rdata;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e.word;
  undefine e.mask;
  undefine e.data;
end;

procedure fill_expected();
begin
  for w: word_t do
    for b: byte_t do
      expected[w][b] := 0;
    endfor;
  endfor;
  -- fill word 0 ahead of the beats
  expected[0][0] := 1;
  expected[0][1] := -1;
  for beat: beat_t do
    for lane: lane_t do
      expected[word_of(addr[beat][lane])][byte_of(addr[beat][lane])] :=
        sat(expected[word_of(addr[beat][lane])][byte_of(addr[beat][lane])] + llr(beat, lane));
    endfor;
  endfor;
end;

procedure init();
begin
  for w: word_t do
    row_valid[w] := false;
    undefine mem[w];
  endfor;
  for b: bank_t do
    for s: slot_t do
      clear_entry(queue[b][s]);
    endfor;
    qcount[b] := 0;
    pointer[b] := 0;
    clear_stage(rd[b]);
    clear_stage(cb[b]);
    clear_stage(wr[b]);
    fence[b] := 0;
  endfor;
  lr_valid := false;
  undefine lr_beat;
  for l: lane_t do
    lane_done[l] := false;
  endfor;
  skid_valid := false;
  undefine skid_beat;
  adv := true;
  next_beat := 0;
  fill_sent := false;
  fence_armed := false;
  drain_next := 0;
  cycle := 0;
  fill_expected();
end;

ruleset a00: choice_t; a01: choice_t; a02: choice_t; a03: choice_t;
        a10: choice_t; a11: choice_t; a12: choice_t; a13: choice_t do
  startstate "beats"
    if PATTERN = 1 then
      -- QPSK at twice the non-filler length from position 4, scaled down
      addr[0][0] := 0; addr[0][1] := 0; addr[0][2] := 1; addr[0][3] := 1;
      addr[1][0] := 0; addr[1][1] := 0; addr[1][2] := 1; addr[1][3] := 1;
    else
      addr[0][0] := a00; addr[0][1] := a01; addr[0][2] := a02; addr[0][3] := a03;
      addr[1][0] := a10; addr[1][1] := a11; addr[1][2] := a12; addr[1][3] := a13;
    endif;
    init();
  endstartstate;
endruleset;

function finished(): boolean;
begin
  return drain_next = 2;
end;

rule "clock"
  !finished()
==>
var
  port_busy: array [bank_t] of boolean;
  popping: array [bank_t] of boolean;
  old: word_data_t;
  want: array [lane_t] of boolean;
  merged: array [lane_t] of boolean;
  done_before: array [lane_t] of boolean;
  w: word_t;
  k: bank_t;
  granted: 0..2;
  room: 0..DEPTH+1;
  lane: lane_t;
  youngest: -1..DEPTH-1;
  taken: boolean;
  first: 0..1;
  mem_before: array [word_t] of word_data_t;
  valid_before: array [word_t] of boolean;
  wr_before: array [bank_t] of stage_t;
  emptied: boolean;
  incoming: boolean;
  incoming_beat: beat_t;
  pick: array [lane_t] of boolean;
  last_lane: lane_t;
  r: 0..LANES-1;
  prior_done: boolean;
begin
  if cycle = MAX_CYCLES then
    error "no progress";
  endif;
  cycle := cycle + 1;

  -- sample the SRAM as RD sees it, before this edge's write
  mem_before := mem;
  valid_before := row_valid;
  wr_before := wr;

  -- retire WR
  for b: bank_t do
    if wr[b].valid then
      for y: byte_t do
        if wr[b].mask[y] | !row_valid[wr[b].word] then
          mem[wr[b].word][y] := wr[b].data[y];
        endif;
      endfor;
      row_valid[wr[b].word] := true;
      if !wr[b].fill & !BUG_FENCE_QUEUE_ONLY & fence[b] > 0 then
        fence[b] := fence[b] - 1;
      endif;
    endif;
  endfor;

  -- combine in CB, forward from the stage ahead first
  for b: bank_t do
    if cb[b].valid then
      if cb[b].fill then
        for y: byte_t do
          wr[b].data[y] := cb[b].data[y];
          cb[b].mask[y] := true;
        endfor;
      else
        if wr[b].valid & wr[b].word = cb[b].word then
          old := wr[b].data;
        elsif cb[b].fwd_valid then
          old := cb[b].fwd;
        else
          old := cb[b].rdata;
        endif;
        for y: byte_t do
          if cb[b].mask[y] then
            wr[b].data[y] := sat(old[y] + cb[b].data[y]);
          else
            wr[b].data[y] := old[y];
          endif;
        endfor;
      endif;
      wr[b].valid := true;
      wr[b].fill := cb[b].fill;
      wr[b].word := cb[b].word;
      wr[b].mask := cb[b].mask;
      wr[b].fwd_valid := false;
      undefine wr[b].fwd;
      undefine wr[b].rdata;
    else
      clear_stage(wr[b]);
    endif;
  endfor;
  -- read the SRAM at the end of RD
  for b: bank_t do
    cb[b] := rd[b];
    if rd[b].valid & !rd[b].fill then
      if valid_before[rd[b].word] then
        cb[b].rdata := mem_before[rd[b].word];
      else
        for y: byte_t do cb[b].rdata[y] := 0; endfor;
      endif;
      -- The word in WR is written on this edge and the SRAM returns the old value.
      if !BUG_NO_WR_FORWARD & wr_before[b].valid & wr_before[b].word = rd[b].word then
        cb[b].fwd_valid := true;
        cb[b].fwd := wr_before[b].data;
      endif;
    endif;
  endfor;

  -- read port: drain first, then the fill word, then the queue head
  for b: bank_t do
    port_busy[b] := false;
    clear_stage(rd[b]);
  endfor;
  if fence_armed & fence[0] = 0 & fence[1] = 0 & !lr_valid & !skid_valid then
    -- drain reads one row of both banks a cycle
    for b: bank_t do
      port_busy[b] := true;
      w := drain_next * 2 + b;
      for y: byte_t do
        if row_valid[w] then
          if mem[w][y] != expected[w][y] then
            error "drained value differs from the codeword-order sum";
          endif;
        else
          if expected[w][y] != 0 then
            error "drained an unwritten value that should hold data";
          endif;
        endif;
      endfor;
    endfor;
    drain_next := drain_next + 1;
  elsif !fill_sent then
    port_busy[0] := true;
    rd[0].valid := true;
    rd[0].fill := true;
    rd[0].word := 0;
    rd[0].data[0] := 1;
    rd[0].data[1] := -1;
    for y: byte_t do rd[0].mask[y] := true; endfor;
    fill_sent := true;
  endif;

  for b: bank_t do
    popping[b] := !port_busy[b] & qcount[b] > 0;
    if popping[b] then
      rd[b].valid := true;
      rd[b].fill := false;
      rd[b].word := queue[b][0].word;
      rd[b].mask := queue[b][0].mask;
      rd[b].data := queue[b][0].data;
      if BUG_FENCE_QUEUE_ONLY & fence[b] > 0 then
        fence[b] := fence[b] - 1;
      endif;
    endif;
  endfor;

  -- arbiter: merge into the youngest entry of the word, else ask for a new one
  for l: lane_t do
    want[l] := false;
    merged[l] := false;
    done_before[l] := lane_done[l];
  endfor;
  if lr_valid then
    for l: lane_t do
      if !lane_done[l] & is_leader(lr_beat, l) then
        r := rank_of(lr_beat, l);
        prior_done := true;
        if r > 0 then
          for j: lane_t do
            if j < l & word_of(addr[lr_beat][j]) = word_of(addr[lr_beat][l]) & rank_of(lr_beat, j) = r - 1 then
              if BUG_SAME_CYCLE_RANK then
                prior_done := prior_done & (done_before[j] | want[j] | merged[j]);
              else
                prior_done := prior_done & done_before[j];
              endif;
            endif;
          endfor;
        endif;
        if prior_done then
          w := word_of(addr[lr_beat][l]);
          k := bank_of(w);
          youngest := -1;
          if popping[k] then first := 1; else first := 0; endif;
          for s: slot_t do
            if s >= first & s < qcount[k] then
              if queue[k][s].word = w then youngest := s; endif;
            endif;
          endfor;
          taken := false;
          if youngest >= 0 then
            for j: lane_t do
              if word_of(addr[lr_beat][j]) = w & rank_of(lr_beat, j) = r then
                if queue[k][youngest].mask[byte_of(addr[lr_beat][j])] then taken := true; endif;
              endif;
            endfor;
          endif;
          if youngest >= 0 & (!taken | BUG_MERGE_TAKEN) then
            for j: lane_t do
              if word_of(addr[lr_beat][j]) = w & rank_of(lr_beat, j) = r then
                queue[k][youngest].mask[byte_of(addr[lr_beat][j])] := true;
                queue[k][youngest].data[byte_of(addr[lr_beat][j])] := llr(lr_beat, j);
                lane_done[j] := true;
              endif;
            endfor;
            merged[l] := true;
          else
            want[l] := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- pop the heads that went to RD
  for b: bank_t do
    if popping[b] then
      for s: slot_t do
        if s < DEPTH - 1 then
          queue[b][s] := queue[b][s + 1];
        endif;
      endfor;
      clear_entry(queue[b][DEPTH - 1]);
      qcount[b] := qcount[b] - 1;
    endif;
  endfor;

  -- grant two new entries per bank by round robin, queued in lane order
  if lr_valid then
    for b: bank_t do
      for l: lane_t do pick[l] := false; endfor;
      room := DEPTH - qcount[b];
      granted := 0;
      for step: lane_t do
        lane := (pointer[b] + step) % LANES;
        if want[lane] & bank_of(word_of(addr[lr_beat][lane])) = b & granted < 2 & granted < room then
          pick[lane] := true;
          granted := granted + 1;
          last_lane := lane;
        endif;
      endfor;
      if granted > 0 then
        pointer[b] := (last_lane + 1) % LANES;
      endif;
      for l: lane_t do
        if pick[l] then
          w := word_of(addr[lr_beat][l]);
          r := rank_of(lr_beat, l);
          queue[b][qcount[b]].word := w;
          for y: byte_t do
            queue[b][qcount[b]].mask[y] := false;
            queue[b][qcount[b]].data[y] := 0;
          endfor;
          for j: lane_t do
            if word_of(addr[lr_beat][j]) = w & rank_of(lr_beat, j) = r then
              queue[b][qcount[b]].mask[byte_of(addr[lr_beat][j])] := true;
              queue[b][qcount[b]].data[byte_of(addr[lr_beat][j])] := llr(lr_beat, j);
              lane_done[j] := true;
            endif;
          endfor;
          qcount[b] := qcount[b] + 1;
        endif;
      endfor;
    endfor;
  endif;

  -- lane register, skid and the advance flop
  emptied := false;
  if lr_valid then
    emptied := true;
    for l: lane_t do
      if !lane_done[l] then emptied := false; endif;
    endfor;
    if emptied & lr_beat = BEATS - 1 then
      -- count the entries ahead in each bank, queue to WR
      for b: bank_t do
        fence[b] := qcount[b];
        if !BUG_FENCE_QUEUE_ONLY then
          if rd[b].valid & !rd[b].fill then fence[b] := fence[b] + 1; endif;
          if cb[b].valid & !cb[b].fill then fence[b] := fence[b] + 1; endif;
          if wr[b].valid & !wr[b].fill then fence[b] := fence[b] + 1; endif;
        endif;
      endfor;
      fence_armed := true;
    endif;
  endif;
  incoming := false;
  if adv & fill_sent & next_beat < BEATS then
    incoming := true;
    incoming_beat := next_beat;
    next_beat := next_beat + 1;
  endif;
  if emptied then
    lr_valid := false;
    undefine lr_beat;
  endif;
  if !lr_valid & skid_valid then
    lr_valid := true;
    lr_beat := skid_beat;
    skid_valid := false;
    undefine skid_beat;
    for l: lane_t do lane_done[l] := false; endfor;
  endif;
  if incoming then
    if !lr_valid then
      lr_valid := true;
      lr_beat := incoming_beat;
      for l: lane_t do lane_done[l] := false; endfor;
    else
      if skid_valid then error "skid overrun"; endif;
      skid_valid := true;
      skid_beat := incoming_beat;
    endif;
  endif;
  if !lr_valid then
    for l: lane_t do lane_done[l] := false; endfor;
  endif;
  adv := !(lr_valid & skid_valid);
endrule;

rule "idle"
  finished()
==>
  for b: bank_t do
    if qcount[b] != 0 | rd[b].valid | cb[b].valid then
      error "work left after the drain";
    endif;
  endfor;
endrule;
