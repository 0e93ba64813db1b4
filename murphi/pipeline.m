-- sizes
const
  SLOTS: 4;
  LINES: 2;
  WORDS: 2;
  OPEN_MAX: 3;
  READ_MAX: 2;
  BUFFER_DEPTH: 2;
  FREE_ELEMENTS: 5;
  SCENARIO_ELEMENTS: 2;
  VALUES: 32;
  START_VALUE: 3;

  -- a read that enters the chain in cycle c can reach the read buffer in
  -- cycle c + 1 + READ_RETURN at the earliest, for the slice next to the
  -- AXI4 port (port queue, AR handshake, R register, spine)
  READ_RETURN: 3;

  CODES: 4;

type
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  count_t: 0..SLOTS;
  buffer_t: 0..BUFFER_DEPTH-1;
  fill_t: 0..BUFFER_DEPTH;
  issued_t: 0..FREE_ELEMENTS;
  countdown_t: 0..READ_RETURN;
  code_t: 0..CODES;

  op_t: enum { ADD, MIN };
  state_t: enum { FREE, OPEN, CLOSED, READING, PARKED, WRITING };
  rmw_access_t: enum { NONE, RESULT_WRITE, STAGED_READ, WRITE_OUT };
  source_t: enum { BANK, FROM_WRITE, FROM_HELD };

  -- scenario 0 is a free stream, 1 and 2 are the review cases
  scenario_t: 0..2;

  line_data_t: array [word_t] of value_t;
  mask_t: array [word_t] of boolean;

  element_r: record
    valid: boolean;
    line: line_t;
    word: word_t;
    op: op_t;
    operand: value_t;
  end;

  stage_r: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    op: op_t;
    operand: value_t;
    first: boolean;
    source: source_t;
    half: line_data_t;
  end;

  -- overwritten and reused are ghosts, set when the rmw engine writes the
  -- bank of the held slot or the held slot is freed. the half-line is then
  -- left undefined, so a use of the stale copy is reported
  held_r: record
    valid: boolean;
    dirty: boolean;
    slot: slot_t;
    half: line_data_t;
    overwritten: boolean;
    reused: boolean;
  end;

  slot_r: record
    state: state_t;
    line: line_t;
    op: op_t;
    mask: mask_t;
    waits: boolean;
    pred: slot_t;
    tail: boolean;
    countdown: countdown_t;
    returned: boolean;
    sent: line_data_t;
  end;

  buffer_entry_r: record
    slot: slot_t;
    data: line_data_t;
  end;

  rmw_r: record
    busy: boolean;
    direct: boolean;
    slot: slot_t;
    result: line_data_t;
  end;

  write_register_r: record
    valid: boolean;
    slot: slot_t;
    data: line_data_t;
  end;

  slice_r: record
    slot: array [slot_t] of slot_r;
    older: array [slot_t] of array [slot_t] of boolean;
    bank: array [slot_t] of line_data_t;
    key: element_r;
    lookup: stage_r;
    merge: stage_r;
    write: stage_r;
    held: held_r;
    buffer: array [buffer_t] of buffer_entry_r;
    buffered: fill_t;
    beat_last: slot_or_none_t;
    beat_before: slot_or_none_t;
    rmw: rmw_r;
    -- one above the bound, so that a longer wait fails the invariant and
    -- not the range check
    rmw_wait: 0..4;
    capture: boolean;
    write_register: write_register_r;
    read_pick: slot_or_none_t;
    park_pick: slot_or_none_t;
    memory: array [line_t] of line_data_t;
    golden: array [line_t] of line_data_t;
    issued: issued_t;
    scenario: scenario_t;
  end;

var
  now: slice_r;

function apply(op: op_t; old: value_t; operand: value_t): value_t;
begin
  switch op
    case ADD: return (old + operand) % VALUES;
    case MIN: if operand < old then return operand; else return old; end;
  end;
end;

function stream_length(): issued_t;
begin
  if now.scenario = 0 then
    return FREE_ELEMENTS;
  else
    return SCENARIO_ELEMENTS;
  end;
end;

function element(code: code_t): element_r;
var e: element_r;
begin
  e.valid := true;
  if now.scenario = 0 then
    -- free stream: add 1 to line 0 word 0 or 1, min 2 to line 0 word 0, add 1 to line 1 word 0
    e.line := 0;
    e.word := 0;
    e.op := ADD;
    e.operand := 1;
    switch code
      case 1: e.word := 1;
      case 2: e.op := MIN; e.operand := 2;
      case 3: e.line := 1;
    end;
  else
    -- review cases: add 5 then add 3 on word 0 of line 0, and add 5 then min 7
    e.line := 0;
    e.word := 0;
    if now.issued = 0 then
      e.op := ADD;
      e.operand := 5;
    elsif now.scenario = 1 then
      e.op := ADD;
      e.operand := 3;
    else
      e.op := MIN;
      e.operand := 7;
    end;
  end;
  return e;
end;

function live(s: slot_t): boolean;
begin
  return now.slot[s].state != FREE;
end;

function count_in(st: state_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if now.slot[s].state = st then n := n + 1; end;
  end;
  return n;
end;

function tail_of(l: line_t): slot_or_none_t;
begin
  for s: slot_t do
    if live(s) & now.slot[s].tail & now.slot[s].line = l then return s; end;
  end;
  return SLOTS;
end;

function lowest_free(): slot_or_none_t;
begin
  for s: slot_t do
    if !live(s) then return s; end;
  end;
  return SLOTS;
end;

function oldest_open(): slot_or_none_t;
begin
  for s: slot_t do
    if now.slot[s].state = OPEN &
       !(exists t: slot_t do now.slot[t].state = OPEN & now.older[t][s] end) then
      return s;
    end;
  end;
  return SLOTS;
end;

-- the element waiting to enter the read stage counts as being in the loop
function in_staging(s: slot_t): boolean;
begin
  return now.lookup.valid & now.lookup.slot = s |
         now.merge.valid & now.merge.slot = s |
         now.write.valid & now.write.slot = s;
end;

-- the picks take the oldest entry, which is the one of the oldest message,
-- from the state of the cycle before, leaving out the entry taken in it
function oldest_closed(n: slice_r; taken: slot_or_none_t): slot_or_none_t;
begin
  for s: slot_t do
    if n.slot[s].state = CLOSED & !n.slot[s].waits & s != taken &
       !(exists t: slot_t do n.slot[t].state = CLOSED & !n.slot[t].waits & t != taken &
                              n.older[t][s] end) then
      return s;
    end;
  end;
  return SLOTS;
end;

function oldest_parked(n: slice_r; taken: slot_or_none_t): slot_or_none_t;
begin
  for s: slot_t do
    if n.slot[s].state = PARKED & s != taken &
       !(exists t: slot_t do n.slot[t].state = PARKED & t != taken & n.older[t][s] end) then
      return s;
    end;
  end;
  return SLOTS;
end;

function read_candidate(): slot_or_none_t;
begin
  if count_in(READING) < READ_MAX then
    return now.read_pick;
  end;
  return SLOTS;
end;

-- rmw engine accesses in order of priority
-- a parked line is read out ahead of a new line's staged read, also in the
-- cycle in which the write register enters the write chain, so that read
-- data cannot keep a parked slot waiting. the engine asks for nothing in the
-- cycle after a read-out, in which it captures the line
function rmw_access(write_admitted: boolean): rmw_access_t;
begin
  if now.rmw.busy then return RESULT_WRITE; end;
  if now.capture then return NONE; end;
  if (!now.write_register.valid | write_admitted) & now.park_pick != SLOTS then return WRITE_OUT; end;
  if now.buffered > 0 then return STAGED_READ; end;
  return NONE;
end;

-- the result write follows its grant without asking again
function engine_request(write_admitted: boolean): boolean;
var access: rmw_access_t;
begin
  access := rmw_access(write_admitted);
  return access = STAGED_READ | access = WRITE_OUT;
end;

-- with nothing parked the park pick is the highest slot, and the head of an
-- empty read buffer is the entry that the next beat overwrites, which holds
-- the beat before last. the engine compares both with the held copy all the
-- same
function park_slot(): slot_t;
begin
  if now.park_pick != SLOTS then return now.park_pick; end;
  return SLOTS - 1;
end;

function head_slot(): slot_or_none_t;
begin
  if now.buffered > 0 then return now.buffer[0].slot; end;
  return now.beat_before;
end;

-- staging write
-- a half-line that the next element took from the write stage is stored
-- with that element a cycle later
function carried(): boolean;
begin
  return now.write.valid & now.merge.valid & now.merge.source = FROM_WRITE;
end;

function stores(): boolean;
begin
  return now.write.valid & !carried();
end;

function evicts(): boolean;
begin
  return stores() & now.held.dirty & now.held.slot != now.write.slot;
end;

function flushes(): boolean;
begin
  return now.held.dirty & (now.held.slot = park_slot() | now.held.slot = head_slot());
end;

function engine_reads_held(): boolean;
begin
  switch rmw_access(false)
    case WRITE_OUT: return now.held.slot = now.park_pick;
    case STAGED_READ: return now.held.slot = now.buffer[0].slot;
    else return false;
  end;
end;

function granted(write_admitted: boolean): boolean;
begin
  return engine_request(write_admitted) & !evicts() & !flushes() &
         !(rmw_access(write_admitted) = STAGED_READ & now.write_register.valid &
           (now.merge.valid | now.write.valid));
end;

-- the bank is kept over the pass of a parked result, and of any result
-- while another beat waits
function engine_holds(): boolean;
begin
  return now.rmw.busy & (!now.rmw.direct | now.buffered > 0);
end;

-- forwarding, newest first
function after_merge(): boolean;
begin
  return now.lookup.valid & now.merge.valid & now.merge.slot = now.lookup.slot;
end;

function after_write(): boolean;
begin
  return now.lookup.valid & stores() & now.write.slot = now.lookup.slot;
end;

function from_held(): boolean;
begin
  return now.lookup.valid & now.held.valid & now.held.slot = now.lookup.slot & !stores();
end;

function forwards(): boolean;
begin
  return after_merge() | after_write() | from_held();
end;

function enters_read(write_admitted: boolean): boolean;
begin
  return now.lookup.valid & !engine_request(write_admitted) &
         (forwards() | (!engine_holds() & !evicts()));
end;

function fetches(write_admitted: boolean): boolean;
begin
  return enters_read(write_admitted) & !forwards();
end;

-- a cycle in which the held copy may go to the bank
function quiet(write_admitted: boolean): boolean;
begin
  return !(now.lookup.valid & !forwards() & !engine_request(write_admitted)) &
         !granted(write_admitted) & !engine_holds();
end;

function stores_direct(write_admitted: boolean): boolean;
begin
  return stores() & !evicts() & quiet(write_admitted);
end;

function drains(write_admitted: boolean): boolean;
begin
  return !stores() & now.held.dirty & quiet(write_admitted);
end;

function lookup_advances(write_admitted: boolean): boolean;
begin
  return !now.lookup.valid | enters_read(write_admitted);
end;

function merges(): boolean;
var t: slot_or_none_t;
begin
  if !now.key.valid then return false; end;
  t := tail_of(now.key.line);
  return t != SLOTS & now.slot[t].state = OPEN & now.slot[t].op = now.key.op;
end;

function allocates(): boolean;
begin
  return now.key.valid & !merges() & lowest_free() != SLOTS & count_in(OPEN) < OPEN_MAX;
end;

function key_advances(write_admitted: boolean): boolean;
begin
  return now.key.valid & lookup_advances(write_admitted) & (merges() | allocates());
end;

function waiting(): boolean;
begin
  return now.key.valid & !merges() & !allocates();
end;

function closable(write_admitted: boolean): slot_or_none_t;
var o: slot_or_none_t;
begin
  o := oldest_open();
  if o = SLOTS then return SLOTS; end;
  if in_staging(o) then return SLOTS; end;
  -- an element merging in this cycle counts as being in the staging loop
  if key_advances(write_admitted) & merges() & tail_of(now.key.line) = o then return SLOTS; end;
  return o;
end;

function drained(): boolean;
begin
  return (forall s: slot_t do !live(s) end) & !now.key.valid & !now.lookup.valid &
         !now.merge.valid & !now.write.valid & now.buffered = 0 & !now.rmw.busy &
         !now.write_register.valid & now.issued = stream_length();
end;

procedure clear_stage(var st: stage_r);
begin
  st.valid := false;
  undefine st.slot;
  undefine st.word;
  undefine st.op;
  undefine st.operand;
  undefine st.first;
  undefine st.source;
  undefine st.half;
end;

procedure clear_slot(var n: slice_r; s: slot_t);
begin
  n.slot[s].state := FREE;
  undefine n.slot[s].line;
  undefine n.slot[s].op;
  undefine n.slot[s].mask;
  n.slot[s].waits := false;
  undefine n.slot[s].pred;
  n.slot[s].tail := false;
  undefine n.slot[s].countdown;
  undefine n.slot[s].returned;
  undefine n.slot[s].sent;
  undefine n.bank[s];
  if n.held.valid & n.held.slot = s then
    undefine n.held.half;
    n.held.reused := true;
  end;
  for t: slot_t do
    n.older[s][t] := false;
    n.older[t][s] := false;
  end;
end;

procedure restart();
begin
  now.held.valid := false;
  now.held.dirty := false;
  undefine now.held.slot;
  undefine now.held.half;
  now.held.overwritten := false;
  now.held.reused := false;
  for s: slot_t do clear_slot(now, s); end;
  now.key.valid := false;
  undefine now.key.line;
  undefine now.key.word;
  undefine now.key.op;
  undefine now.key.operand;
  clear_stage(now.lookup);
  clear_stage(now.merge);
  clear_stage(now.write);
  undefine now.buffer;
  now.buffered := 0;
  now.beat_last := SLOTS;
  now.beat_before := SLOTS;
  now.rmw.busy := false;
  now.rmw.direct := false;
  now.rmw_wait := 0;
  now.capture := false;
  undefine now.rmw.slot;
  undefine now.rmw.result;
  now.write_register.valid := false;
  undefine now.write_register.slot;
  undefine now.write_register.data;
  now.read_pick := SLOTS;
  now.park_pick := SLOTS;
  for l: line_t do
    for x: word_t do
      if now.scenario = 0 then
        now.memory[l][x] := START_VALUE;
      else
        now.memory[l][x] := 10;
      end;
    end;
  end;
  now.golden := now.memory;
  now.issued := 0;
end;

-- one clock cycle; the parameters are what the rest of the chip does in it
procedure cycle(code: code_t; aged: boolean; returned: slot_or_none_t;
                response: slot_or_none_t; read_admitted: boolean;
                write_admitted: boolean);
var
  n: slice_r;
  access: rmw_access_t;
  grant: boolean;
  half: line_data_t;
  users: 0..3;
  t: slot_or_none_t;
  a: slot_or_none_t;
  c: slot_or_none_t;
  h: slot_t;
  p: slot_or_none_t;
  parked_out: slot_or_none_t;
begin
  n := now;
  parked_out := SLOTS;

  -- bank arbitration
  access := rmw_access(write_admitted);
  grant := granted(write_admitted);
  n.capture := grant & access = WRITE_OUT;
  if engine_request(write_admitted) & !grant then
    n.rmw_wait := now.rmw_wait + 1;
  else
    n.rmw_wait := 0;
  end;
  assert !(engine_request(write_admitted) & now.held.dirty & now.buffered = 0 &
           now.beat_before = SLOTS)
    "held copy compared with a read buffer entry never written";

  users := 0;
  if evicts() | stores_direct(write_admitted) | drains(write_admitted) then users := users + 1; end;
  if grant | now.rmw.busy & !now.rmw.direct then users := users + 1; end;
  if fetches(write_admitted) then users := users + 1; end;
  assert users <= 1 "two accesses of the bank in one cycle";

  -- held copy and staging write
  if evicts() | drains(write_admitted) then
    n.bank[now.held.slot] := now.held.half;
  end;
  if stores_direct(write_admitted) then
    n.bank[now.write.slot] := now.write.half;
  end;
  if stores() then
    n.held.valid := true;
    n.held.dirty := !stores_direct(write_admitted);
    n.held.slot := now.write.slot;
    n.held.half := now.write.half;
    n.held.overwritten := false;
    n.held.reused := false;
  elsif drains(write_admitted) then
    n.held.dirty := false;
  end;

  -- staging merge
  if now.merge.valid then
    switch now.merge.source
      case FROM_WRITE: half := now.write.half;
      case FROM_HELD: half := now.held.half;
      else half := now.merge.half;
    end;
    if now.merge.first then
      half[now.merge.word] := now.merge.operand;
    else
      half[now.merge.word] := apply(now.merge.op, half[now.merge.word], now.merge.operand);
    end;
    n.write := now.merge;
    undefine n.write.source;
    n.write.half := half;
  else
    clear_stage(n.write);
  end;

  -- staging read
  if enters_read(write_admitted) then
    n.merge := now.lookup;
    undefine n.merge.half;
    if after_merge() then
      n.merge.source := FROM_WRITE;
    elsif after_write() | from_held() then
      n.merge.source := FROM_HELD;
    else
      n.merge.source := BANK;
      n.merge.half := now.bank[now.lookup.slot];
    end;
    clear_stage(n.lookup);
  else
    clear_stage(n.merge);
  end;

  -- write chain
  if now.write_register.valid & write_admitted then
    n.slot[now.write_register.slot].sent := now.write_register.data;
    n.write_register.valid := false;
    undefine n.write_register.slot;
    undefine n.write_register.data;
  end;

  -- rmw engine
  if now.rmw.busy then
    -- a result whose write register was free at the staged read goes there
    -- and is written, the others are parked in the banks
    if now.rmw.direct then
      n.write_register.valid := true;
      n.write_register.slot := now.rmw.slot;
      n.write_register.data := now.rmw.result;
      n.slot[now.rmw.slot].state := WRITING;
    else
      assert !(now.held.dirty & now.held.slot = now.rmw.slot)
        "rmw result parked under a dirty held copy";
      n.bank[now.rmw.slot] := now.rmw.result;
      n.slot[now.rmw.slot].state := PARKED;
      if !stores() & now.held.valid & now.held.slot = now.rmw.slot then
        undefine n.held.half;
        n.held.overwritten := true;
      end;
    end;
    n.rmw.direct := false;
    undefine n.slot[now.rmw.slot].countdown;
    undefine n.slot[now.rmw.slot].returned;
    n.rmw.busy := false;
    undefine n.rmw.slot;
    undefine n.rmw.result;
  elsif grant then
    switch access
      case STAGED_READ:
        h := now.buffer[0].slot;
        assert !in_staging(h) "line read for the rmw engine while it is staging";
        assert !(now.held.dirty & now.held.slot = h)
          "line read for the rmw engine while its held copy is dirty";
        n.rmw.busy := true;
        n.rmw.direct := !now.write_register.valid;
        n.rmw.slot := h;
        for x: word_t do
          if now.slot[h].mask[x] then
            n.rmw.result[x] := apply(now.slot[h].op, now.buffer[0].data[x], now.bank[h][x]);
          else
            n.rmw.result[x] := now.buffer[0].data[x];
          end;
        end;
        for i: buffer_t do
          if i < BUFFER_DEPTH - 1 then n.buffer[i] := now.buffer[i + 1]; end;
        end;
        undefine n.buffer[BUFFER_DEPTH - 1];
        n.buffered := now.buffered - 1;
      case WRITE_OUT:
        -- the slot is writing from here on, so no later pick takes it again
        assert !(now.held.dirty & now.held.slot = now.park_pick)
          "parked line read out while its held copy is dirty";
        parked_out := now.park_pick;
        n.write_register.valid := true;
        n.write_register.slot := now.park_pick;
        n.write_register.data := now.bank[now.park_pick];
        n.slot[now.park_pick].state := WRITING;
    end;
  end;

  -- read data from the line cache
  for s: slot_t do
    if now.slot[s].state = READING & !now.slot[s].returned & now.slot[s].countdown > 0 then
      n.slot[s].countdown := now.slot[s].countdown - 1;
    end;
  end;
  if returned != SLOTS then
    n.buffer[n.buffered].slot := returned;
    n.buffer[n.buffered].data := now.memory[now.slot[returned].line];
    n.buffered := n.buffered + 1;
    n.slot[returned].returned := true;
    n.beat_before := now.beat_last;
    n.beat_last := returned;
  end;

  -- write response frees the slot and releases its successor
  if response != SLOTS then
    for x: word_t do
      if now.slot[response].mask[x] then
        n.memory[now.slot[response].line][x] := now.slot[response].sent[x];
      end;
    end;
    clear_slot(n, response);
    for s: slot_t do
      if now.slot[s].waits & now.slot[s].pred = response then
        n.slot[s].waits := false;
        undefine n.slot[s].pred;
      end;
    end;
  end;

  -- close policy
  c := closable(write_admitted);
  if c != SLOTS & (aged | waiting()) then
    n.slot[c].state := CLOSED;
  end;

  -- read issue
  p := read_candidate();
  if p != SLOTS & read_admitted then
    for s: slot_t do
      assert !(now.older[s][p] & now.slot[s].line = now.slot[p].line)
        "read issued ahead of an older entry of its line";
    end;
    n.slot[p].state := READING;
    n.slot[p].countdown := READ_RETURN;
    n.slot[p].returned := false;
  else
    p := SLOTS;
  end;

  -- registered picks for the next cycle
  n.read_pick := oldest_closed(now, p);
  n.park_pick := oldest_parked(now, parked_out);

  -- hazard lookup and allocation
  if key_advances(write_admitted) then
    t := tail_of(now.key.line);
    n.lookup.valid := true;
    n.lookup.word := now.key.word;
    n.lookup.op := now.key.op;
    n.lookup.operand := now.key.operand;
    undefine n.lookup.half;
    if merges() then
      n.lookup.slot := t;
      n.lookup.first := !now.slot[t].mask[now.key.word];
      n.slot[t].mask[now.key.word] := true;
    else
      a := lowest_free();
      n.lookup.slot := a;
      n.lookup.first := true;
      n.slot[a].state := OPEN;
      n.slot[a].line := now.key.line;
      n.slot[a].op := now.key.op;
      for x: word_t do n.slot[a].mask[x] := x = now.key.word; end;
      n.slot[a].tail := true;
      for s: slot_t do
        if n.slot[s].state != FREE & s != a then n.older[s][a] := true; end;
      end;
      -- a predecessor freed in this very cycle is not waited for, because its
      -- release has already gone past
      if t != SLOTS then
        n.slot[t].tail := false;
        if response != t then
          n.slot[a].waits := true;
          n.slot[a].pred := t;
        end;
      end;
    end;
    n.golden[now.key.line][now.key.word] :=
      apply(now.key.op, now.golden[now.key.line][now.key.word], now.key.operand);
  end;

  -- element stream
  if code != CODES then
    n.key := element(code);
    n.issued := now.issued + 1;
  elsif key_advances(write_admitted) then
    n.key.valid := false;
    undefine n.key.line;
    undefine n.key.word;
    undefine n.key.op;
    undefine n.key.operand;
  end;

  now := n;
end;

function arrival_allowed(code: code_t; write_admitted: boolean): boolean;
begin
  if code = CODES then return true; end;
  if now.issued >= stream_length() then return false; end;
  if now.key.valid & !key_advances(write_admitted) then return false; end;
  return now.scenario = 0 | code = 0;
end;

ruleset k: scenario_t do
  startstate "reset"
  begin
    now.scenario := k;
    restart();
  end;
end;

ruleset code: code_t; aged: boolean; returned: slot_or_none_t;
        response: slot_or_none_t; read_admitted: boolean; write_admitted: boolean do
  rule "cycle"
    (response != SLOTS -> (now.slot[response].state = WRITING &
                           !(now.write_register.valid & now.write_register.slot = response))) &
    (!write_admitted -> now.write_register.valid) &
    (returned != SLOTS ->
      (now.slot[returned].state = READING & !now.slot[returned].returned &
       now.slot[returned].countdown = 0 &
       now.buffered - (rmw_access(write_admitted) = STAGED_READ & granted(write_admitted) ? 1 : 0)
         < BUFFER_DEPTH)) &
    (!read_admitted -> read_candidate() != SLOTS) &
    (aged -> (closable(write_admitted) != SLOTS & !waiting())) &
    arrival_allowed(code, write_admitted) &
    !drained()
  ==>
  begin
    cycle(code, aged, returned, response, read_admitted, write_admitted);
  end;
end;

-- a fresh run after every drained one, so that only a deadlock can stutter
rule "restart"
  drained()
==>
begin
  restart();
end;

-- ownership
invariant "staging elements belong to open slots of their operation"
  (now.lookup.valid -> (now.slot[now.lookup.slot].state = OPEN &
                        now.slot[now.lookup.slot].op = now.lookup.op)) &
  (now.merge.valid -> (now.slot[now.merge.slot].state = OPEN &
                       now.slot[now.merge.slot].op = now.merge.op)) &
  (now.write.valid -> (now.slot[now.write.slot].state = OPEN &
                       now.slot[now.write.slot].op = now.write.op));

invariant "one tail per live line"
  forall s: slot_t do
    live(s) -> (now.slot[s].tail =
      !(exists t: slot_t do now.older[s][t] & now.slot[t].line = now.slot[s].line end))
  end;

invariant "predecessor is the next older entry of the line"
  forall s: slot_t do
    now.slot[s].waits ->
      (live(now.slot[s].pred) & now.older[now.slot[s].pred][s] &
       now.slot[now.slot[s].pred].line = now.slot[s].line)
  end;

invariant "buffer, rmw and write register hold their own slots"
  (forall i: buffer_t do
     i < now.buffered ->
       (now.slot[now.buffer[i].slot].state = READING & now.slot[now.buffer[i].slot].returned)
   end) &
  (now.rmw.busy -> now.slot[now.rmw.slot].state = READING) &
  (now.write_register.valid -> now.slot[now.write_register.slot].state = WRITING);

invariant "picks hold entries in their state"
  (now.read_pick != SLOTS -> (now.slot[now.read_pick].state = CLOSED & !now.slot[now.read_pick].waits)) &
  (now.park_pick != SLOTS -> now.slot[now.park_pick].state = PARKED);

invariant "dirty held copy belongs to a slot not yet read by the rmw engine"
  now.held.dirty ->
    (now.held.valid &
     (now.slot[now.held.slot].state = OPEN | now.slot[now.held.slot].state = CLOSED |
      now.slot[now.held.slot].state = READING) &
     !(now.rmw.busy & now.rmw.slot = now.held.slot));

invariant "rmw engine waits at most three cycles"
  now.rmw_wait <= 3;

invariant "open and reading limits"
  count_in(OPEN) <= OPEN_MAX & count_in(READING) <= READ_MAX;

-- order
invariant "no entry passes an older entry of its line"
  forall s: slot_t do
    (now.slot[s].state = READING | now.slot[s].state = PARKED |
     now.slot[s].state = WRITING) ->
      !(exists t: slot_t do now.older[t][s] & now.slot[t].line = now.slot[s].line end)
  end;

-- data
invariant "memory equals stream order once a line is idle"
  forall l: line_t do
    !(exists s: slot_t do live(s) & now.slot[s].line = l end) ->
      forall x: word_t do now.memory[l][x] = now.golden[l][x] end
  end;

invariant "review case reaches 18"
  (now.scenario = 1 & drained()) -> now.memory[0][0] = 18;

invariant "add then min reaches 7"
  (now.scenario = 2 & drained()) -> now.memory[0][0] = 7;

-- scenario coverage
cover "second add allocates behind a reading entry"
  now.scenario = 1 & exists s: slot_t do exists t: slot_t do
    now.slot[s].waits & now.slot[s].pred = t & now.slot[t].state = READING
  end end;

cover "second add closed while the first is outstanding"
  now.scenario = 1 & exists s: slot_t do exists t: slot_t do
    now.slot[s].state = CLOSED & now.slot[s].waits & now.slot[s].pred = t &
    now.slot[t].state = READING
  end end;

cover "add and min entries open together"
  now.scenario = 2 & exists s: slot_t do exists t: slot_t do
    now.slot[s].state = OPEN & now.slot[s].op = ADD &
    now.slot[t].state = OPEN & now.slot[t].op = MIN
  end end;

cover "min entry closed behind a writing add entry"
  now.scenario = 2 & exists s: slot_t do exists t: slot_t do
    now.slot[s].state = CLOSED & now.slot[s].op = MIN & now.slot[t].state = WRITING
  end end;

cover "merge forwarded from the write stage"
  now.merge.valid & now.merge.source = FROM_WRITE;

cover "merge forwarded from the held copy"
  now.merge.valid & now.merge.source = FROM_HELD;

cover "element forwarded without a bank read"
  after_merge() & !engine_request(false);

cover "element takes the half-line stored in the same cycle"
  after_write() & !engine_request(false);

cover "element forwarded from the held copy during a pass"
  from_held() & now.rmw.busy & !now.rmw.direct;

cover "staging read held off by the rmw engine"
  now.lookup.valid & !now.write.valid & rmw_access(false) != NONE;

cover "rmw engine held off by an eviction"
  evicts() & engine_request(false);

cover "rmw engine held off by a held copy of a slot that it does not take"
  flushes() & engine_request(false) & !engine_reads_held();

cover "rmw engine waits two cycles"
  now.rmw_wait = 2;

cover "rmw engine waits three cycles"
  now.rmw_wait = 3;

cover "half-line carried by the next element"
  carried();

cover "held copy left dirty"
  now.held.dirty & now.write.valid;

cover "dirty held copy written in a quiet cycle"
  drains(false) & now.lookup.valid;

cover "held copy written over by the rmw engine"
  now.held.valid & now.held.overwritten;

cover "slot allocated again while the held copy names it"
  now.held.valid & now.held.reused & now.slot[now.held.slot].state = OPEN;

cover "element takes a held copy of an earlier allocation"
  now.merge.valid & now.merge.source = FROM_HELD & now.held.reused;

cover "element takes a held copy written over by the rmw engine"
  now.merge.valid & now.merge.source = FROM_HELD & now.held.overwritten;

cover "parked line read out as the write register leaves"
  now.write_register.valid & now.park_pick != SLOTS;

cover "older closed entry picked ahead of a lower slot"
  now.read_pick != SLOTS & exists s: slot_t do
    s < now.read_pick & now.slot[s].state = CLOSED & !now.slot[s].waits
  end;

cover "rmw result sent straight to the write register"
  now.rmw.busy & now.rmw.direct;

cover "rmw result parked behind a full write register"
  now.rmw.busy & !now.rmw.direct;

cover "element waits for a slot"
  waiting();

cover "read buffer full"
  now.buffered = BUFFER_DEPTH;
