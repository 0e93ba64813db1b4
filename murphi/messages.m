-- sizes
const
  SLOTS: 3;
  LINES: 2;
  WORDS: 2;
  OPEN_MAX: 2;
  READ_MAX: 1;
  BUFFER_DEPTH: 2;
  FREE_ELEMENTS: 4;
  SCENARIO_ELEMENTS: 2;
  VALUES: 32;
  START_VALUE: 3;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  count_t: 0..SLOTS;
  buffer_t: 0..BUFFER_DEPTH-1;
  fill_t: 0..BUFFER_DEPTH;
  issued_t: 0..FREE_ELEMENTS;

  op_t: enum { ADD, MIN, SWAP };
  state_t: enum { FREE, OPEN, CLOSED, READING, PARKED, WRITING };

  -- scenario 0 is a free stream, 1 and 2 are the review cases
  scenario_t: 0..2;

  line_data_t: array [word_t] of value_t;
  mask_t: array [word_t] of boolean;

  element_t: record
    line: line_t;
    word: word_t;
    op: op_t;
    operand: value_t;
  end;

  slot_r: record
    state: state_t;
    line: line_t;
    op: op_t;
    mask: mask_t;
    staged: line_data_t;
    waits: boolean;
    pred: slot_t;
    tail: boolean;
  end;

  read_request_r: record
    valid: boolean;
    line: line_t;
  end;

  write_r: record
    valid: boolean;
    line: line_t;
    data: line_data_t;
    strobe: mask_t;
  end;

  buffer_entry_r: record
    slot: slot_t;
    data: line_data_t;
  end;

  write_register_r: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    data: line_data_t;
    strobe: mask_t;
  end;

var
  slot: array [slot_t] of slot_r;

  -- older[a][b]: a was allocated before b and both are still live
  older: array [slot_t] of array [slot_t] of boolean;

  -- line cache channels, indexed by ID
  ar: array [slot_t] of read_request_r;
  w: array [slot_t] of write_r;
  b: array [slot_t] of boolean;

  read_buffer: array [buffer_t] of buffer_entry_r;
  buffered: fill_t;
  write_register: write_register_r;

  memory: array [line_t] of line_data_t;
  golden: array [line_t] of line_data_t;

  scenario: scenario_t;
  issued: issued_t;

function apply(op: op_t; old: value_t; operand: value_t): value_t;
begin
  switch op
    case ADD: return (old + operand) % VALUES;
    case MIN: if operand < old then return operand; else return old; end;
    case SWAP: return operand;
  end;
end;

function stream_length(): issued_t;
begin
  if scenario = 0 then
    return FREE_ELEMENTS;
  else
    return SCENARIO_ELEMENTS;
  end;
end;

-- review cases: add 5 then add 3 on word 0 of line 0, and add 5 then min 7
function scripted(index: issued_t): element_t;
var e: element_t;
begin
  e.line := 0;
  e.word := 0;
  if index = 0 then
    e.op := ADD;
    e.operand := 5;
  elsif scenario = 1 then
    e.op := ADD;
    e.operand := 3;
  else
    e.op := MIN;
    e.operand := 7;
  end;
  return e;
end;

function live(s: slot_t): boolean;
begin
  return slot[s].state != FREE;
end;

function count_in(st: state_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = st then n := n + 1; end;
  end;
  return n;
end;

function tail_of(l: line_t): count_t;
begin
  for s: slot_t do
    if live(s) & slot[s].tail & slot[s].line = l then return s; end;
  end;
  return SLOTS;
end;

function oldest_open(): count_t;
begin
  for s: slot_t do
    if slot[s].state = OPEN &
       !(exists t: slot_t do slot[t].state = OPEN & older[t][s] end) then
      return s;
    end;
  end;
  return SLOTS;
end;

function drained(): boolean;
begin
  return (forall s: slot_t do !live(s) end) & buffered = 0 &
         !write_register.valid & issued = stream_length();
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].line;
  undefine slot[s].op;
  undefine slot[s].mask;
  undefine slot[s].staged;
  undefine slot[s].pred;
  slot[s].waits := false;
  slot[s].tail := false;
  for t: slot_t do
    older[s][t] := false;
    older[t][s] := false;
  end;
end;

procedure clear_read(s: slot_t);
begin
  ar[s].valid := false;
  undefine ar[s].line;
end;

procedure clear_write(s: slot_t);
begin
  w[s].valid := false;
  undefine w[s].line;
  undefine w[s].data;
  undefine w[s].strobe;
  b[s] := false;
end;

procedure clear_write_register();
begin
  write_register.valid := false;
  undefine write_register.slot;
  undefine write_register.line;
  undefine write_register.data;
  undefine write_register.strobe;
end;

-- hazard lookup, merge or allocation, for the element at the head of the stream
procedure accept(e: element_t; target: slot_t);
var t: count_t;
begin
  t := tail_of(e.line);
  if t != SLOTS & slot[t].state = OPEN & slot[t].op = e.op then
    if slot[t].mask[e.word] then
      slot[t].staged[e.word] := apply(e.op, slot[t].staged[e.word], e.operand);
    else
      slot[t].staged[e.word] := e.operand;
      slot[t].mask[e.word] := true;
    end;
  else
    assert !live(target) "allocation of a live slot";
    slot[target].state := OPEN;
    slot[target].line := e.line;
    slot[target].op := e.op;
    for x: word_t do
      slot[target].mask[x] := x = e.word;
      if x = e.word then
        slot[target].staged[x] := e.operand;
      end;
    end;
    slot[target].tail := true;
    if t != SLOTS then
      slot[t].tail := false;
      slot[target].waits := true;
      slot[target].pred := t;
    end;
    for x: slot_t do
      if live(x) & x != target then older[x][target] := true; end;
    end;
  end;
  golden[e.line][e.word] := apply(e.op, golden[e.line][e.word], e.operand);
  issued := issued + 1;
end;

function merges(e: element_t): boolean;
var t: count_t;
begin
  t := tail_of(e.line);
  return t != SLOTS & slot[t].state = OPEN & slot[t].op = e.op;
end;

function may_allocate(s: slot_t): boolean;
begin
  return !live(s) & count_in(OPEN) < OPEN_MAX &
         !(exists t: slot_t do t < s & !live(t) end);
end;

procedure restart();
begin
  issued := 0;
  for s: slot_t do
    clear_slot(s);
    clear_read(s);
    clear_write(s);
  end;
  undefine read_buffer;
  buffered := 0;
  clear_write_register();
  for l: line_t do
    for x: word_t do
      if scenario = 0 then
        memory[l][x] := START_VALUE;
      else
        memory[l][x] := 10;
      end;
      golden[l][x] := memory[l][x];
    end;
  end;
end;

ruleset k: scenario_t do
  startstate "reset"
  begin
    scenario := k;
    restart();
  end;
end;

-- element stream, with add 1, min 2 and swap 5 in a free run
function element(l: line_t; x: word_t; o: op_t): element_t;
var e: element_t;
begin
  e.line := l;
  e.word := x;
  e.op := o;
  switch o
    case ADD: e.operand := 1;
    case MIN: e.operand := 2;
    case SWAP: e.operand := 5;
  end;
  return e;
end;

ruleset l: line_t; x: word_t; o: op_t; s: slot_t do
  rule "element"
    scenario = 0 & issued < FREE_ELEMENTS &
    (merges(element(l, x, o)) & s = 0 |
     !merges(element(l, x, o)) & may_allocate(s))
  ==>
  begin
    accept(element(l, x, o), s);
  end;
end;

ruleset s: slot_t do
  rule "scripted element"
    scenario != 0 & issued < SCENARIO_ELEMENTS &
    (merges(scripted(issued)) & s = 0 | !merges(scripted(issued)) & may_allocate(s))
  ==>
  begin
    accept(scripted(issued), s);
  end;
end;

-- close policy
rule "close oldest open"
  oldest_open() != SLOTS
==>
begin
  slot[oldest_open()].state := CLOSED;
end;

-- read issue, lowest eligible slot first
rule "issue read"
  count_in(READING) < READ_MAX &
  exists s: slot_t do slot[s].state = CLOSED & !slot[s].waits end
==>
var s: slot_t;
begin
  s := 0;
  while !(slot[s].state = CLOSED & !slot[s].waits) do s := s + 1; end;
  for t: slot_t do
    assert !(older[t][s] & slot[t].line = slot[s].line)
      "read issued ahead of an older entry of its line";
  end;
  if ar[s].valid then
    error "read ID reused while outstanding";
  end;
  ar[s].valid := true;
  ar[s].line := slot[s].line;
  slot[s].state := READING;
end;

-- line cache
ruleset s: slot_t do
  rule "cache returns read data"
    ar[s].valid & buffered < BUFFER_DEPTH
  ==>
  begin
    for t: slot_t do
      if t != s & (ar[t].valid & ar[t].line = ar[s].line |
                   w[t].valid & w[t].line = ar[s].line) then
        error "read meets an outstanding access of its line";
      end;
    end;
    if slot[s].state != READING then
      error "unexpected read data";
    end;
    read_buffer[buffered].slot := s;
    read_buffer[buffered].data := memory[ar[s].line];
    buffered := buffered + 1;
    clear_read(s);
  end;

  rule "cache serves write"
    w[s].valid
  ==>
  begin
    for t: slot_t do
      if t != s & (ar[t].valid & ar[t].line = w[s].line |
                   w[t].valid & w[t].line = w[s].line) then
        error "write meets an outstanding access of its line";
      end;
    end;
    for x: word_t do
      if w[s].strobe[x] then
        memory[w[s].line][x] := w[s].data[x];
      end;
    end;
    clear_write(s);
    b[s] := true;
  end;

  rule "write response taken"
    b[s]
  ==>
  begin
    if slot[s].state != WRITING then
      error "unexpected write response";
    end;
    b[s] := false;
    clear_slot(s);
    for t: slot_t do
      if slot[t].waits & slot[t].pred = s then
        slot[t].waits := false;
        undefine slot[t].pred;
      end;
    end;
  end;
end;

-- rmw engine
rule "rmw parks result"
  buffered > 0
==>
var s: slot_t;
begin
  s := read_buffer[0].slot;
  if slot[s].state != READING then
    error "read data for a slot that is not reading";
  end;
  for x: word_t do
    if slot[s].mask[x] then
      slot[s].staged[x] := apply(slot[s].op, read_buffer[0].data[x], slot[s].staged[x]);
    else
      slot[s].staged[x] := read_buffer[0].data[x];
    end;
  end;
  slot[s].state := PARKED;
  for i: buffer_t do
    if i < BUFFER_DEPTH - 1 then
      read_buffer[i] := read_buffer[i + 1];
    end;
  end;
  undefine read_buffer[BUFFER_DEPTH - 1];
  buffered := buffered - 1;
end;

ruleset s: slot_t do
  rule "write register loads"
    slot[s].state = PARKED & !write_register.valid
  ==>
  begin
    write_register.valid := true;
    write_register.slot := s;
    write_register.line := slot[s].line;
    write_register.data := slot[s].staged;
    write_register.strobe := slot[s].mask;
  end;
end;

rule "write enters chain"
  write_register.valid
==>
var s: slot_t;
begin
  s := write_register.slot;
  if w[s].valid | b[s] then
    error "write ID reused while outstanding";
  end;
  w[s].valid := true;
  w[s].line := write_register.line;
  w[s].data := write_register.data;
  w[s].strobe := write_register.strobe;
  slot[s].state := WRITING;
  clear_write_register();
end;

-- a fresh run after every drained one, so that only a deadlock can stutter
rule "restart"
  drained()
==>
begin
  restart();
end;

-- ownership
invariant "one tail per live line"
  forall s: slot_t do
    live(s) -> (slot[s].tail =
      !(exists t: slot_t do older[s][t] & slot[t].line = slot[s].line end))
  end;

invariant "predecessor is the next older entry of the line"
  forall s: slot_t do
    slot[s].waits ->
      (live(slot[s].pred) & older[slot[s].pred][s] &
       slot[slot[s].pred].line = slot[s].line)
  end;

invariant "free slots hold no references"
  forall s: slot_t do
    !live(s) ->
      (!ar[s].valid & !w[s].valid & !b[s] &
       !(write_register.valid & write_register.slot = s))
  end;

invariant "messages match the slot state"
  forall s: slot_t do
    (ar[s].valid -> slot[s].state = READING) &
    ((w[s].valid | b[s]) -> slot[s].state = WRITING) &
    ((write_register.valid & write_register.slot = s) -> slot[s].state = PARKED)
  end;

invariant "open and reading limits"
  count_in(OPEN) <= OPEN_MAX & count_in(READING) <= READ_MAX;

-- order
invariant "no entry passes an older entry of its line"
  forall s: slot_t do
    (slot[s].state = READING | slot[s].state = PARKED | slot[s].state = WRITING) ->
      !(exists t: slot_t do older[t][s] & slot[t].line = slot[s].line end)
  end;

-- data
invariant "memory equals stream order once a line is idle"
  forall l: line_t do
    !(exists s: slot_t do live(s) & slot[s].line = l end) ->
      forall x: word_t do memory[l][x] = golden[l][x] end
  end;

invariant "review case reaches 18"
  (scenario = 1 & drained()) -> memory[0][0] = 18;

invariant "add then min reaches 7"
  (scenario = 2 & drained()) -> memory[0][0] = 7;

-- scenario coverage
cover "second add allocates behind a reading entry"
  scenario = 1 & exists s: slot_t do exists t: slot_t do
    slot[s].waits & slot[s].pred = t & slot[t].state = READING
  end end;

cover "second add closed while the first is outstanding"
  scenario = 1 & exists s: slot_t do exists t: slot_t do
    slot[s].state = CLOSED & slot[s].waits & slot[s].pred = t &
    slot[t].state = READING
  end end;

cover "add and min entries open together"
  scenario = 2 & exists s: slot_t do exists t: slot_t do
    slot[s].state = OPEN & slot[s].op = ADD & slot[t].state = OPEN & slot[t].op = MIN
  end end;

cover "min entry closed behind a writing add entry"
  scenario = 2 & exists s: slot_t do exists t: slot_t do
    slot[s].state = CLOSED & slot[s].op = MIN & slot[t].state = WRITING
  end end;

cover "two lines live at once"
  scenario = 0 & exists s: slot_t do exists t: slot_t do
    live(s) & live(t) & slot[s].line != slot[t].line
  end end;

cover "read held by the reading limit"
  count_in(READING) = READ_MAX &
  exists s: slot_t do slot[s].state = CLOSED & !slot[s].waits end;
