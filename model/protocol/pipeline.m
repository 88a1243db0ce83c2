-- INBOUND_P1_HIT true lets an inbound pass-1 packet skip its read on a forward hit,
-- which leaves the pre-check on a window that pass 2 has since moved.
-- P2_SKIP_READ true lets pass 2 skip its Q1 read on a forward hit.
-- FULL_RATE 1 narrows the inputs to the last SA at full rate on both passes, and 2 to
-- every SA in any order at full rate.
const
  INBOUND_P1_HIT: false;
  P2_SKIP_READ: true;
  FULL_RATE: 0;
  NUM_SAS: 2;
  INBOUND_SAS: 1;
  MAX_VALUE: 3;
  WRITE_VALUE: 2;
  WINDOW: 2;
  P1_BUFFER: 2;
  P2_BUFFER: 3;
  WAIT_LIMIT: 3;

type
  sa_index: 0..NUM_SAS-1;
  value: 0..MAX_VALUE;
  pass_index: 1..2;
  buffer_index: 0..P1_BUFFER+P2_BUFFER-1;
  operation: enum { EMPTY, PACKET, WRITE };

  word: record
    top: value;                      -- counter, or window top
    map: array[0..WINDOW-1] of boolean;  -- inbound bitmap, all clear for outbound
  end;

  stage: record
    kind: operation;
    sa: sa_index;
    seq: value;                      -- pass-2 inbound packet
    data: word;                      -- table write value, then read data, then new word
    hit: boolean;
    writes: boolean;
  end;

  forward_register: record
    valid: boolean;
    sa: sa_index;
    data: word;
  end;

  buffer_entry: record
    pass: pass_index;
    sa: sa_index;
    data: word;
  end;

var
  inbound: array[sa_index] of boolean;
  even: boolean;                     -- the next edge is even
  hold: boolean;
  bank: array[sa_index] of word;

  -- PASS 1
  p4: stage;
  p5: stage;
  p6: stage;
  forward1: forward_register;

  -- PASS 2
  pop: stage;
  q1: stage;
  q2: stage;
  forward2: forward_register;

  -- WRITE BUFFERS, both passes, oldest first
  buffer_count: 0..P1_BUFFER+P2_BUFFER;
  buffer: array[buffer_index] of buffer_entry;

  -- REFERENCE STATE
  reference: array[sa_index] of word;
  held_frames: 0..WAIT_LIMIT+1;
  gated_pops: 0..WAIT_LIMIT+1;

-- WORDS
function zero_word(): word;
var
  w: word;
begin
  w.top := 0;
  for i := 0 to WINDOW - 1 do
    w.map[i] := false;
  end;
  return w;
end;

function counter_word(n: value): word;
var
  w: word;
begin
  w := zero_word();
  w.top := n;
  return w;
end;

function window_passes(w: word; n: value): boolean;
begin
  if n > w.top then
    return true;
  end;
  if w.top - n >= WINDOW then
    return false;
  end;
  return !w.map[w.top - n];
end;

function window_update(w: word; n: value): word;
var
  result: word;
  shift: value;
begin
  result := w;
  if n > w.top then
    shift := n - w.top;
    for i := 0 to WINDOW - 1 do
      if i >= shift then
        result.map[i] := w.map[i - shift];
      else
        result.map[i] := false;
      end;
    end;
    result.map[0] := true;
    result.top := n;
  else
    result.map[w.top - n] := true;
  end;
  return result;
end;

function empty_stage(): stage;
var
  s: stage;
begin
  undefine s;
  s.kind := EMPTY;
  return s;
end;

-- BUFFERS
function pass_count(pass: pass_index): buffer_index;
var
  count: buffer_index;
begin
  count := 0;
  for i: buffer_index do
    if i < buffer_count then
      if buffer[i].pass = pass then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Newest entry of the SA in the reader's own buffer, then the other's, then the bank.
function merged_read(pass: pass_index; s: sa_index): word;
begin
  for i := P1_BUFFER + P2_BUFFER - 1 to 0 by -1 do
    if i < buffer_count then
      if buffer[i].pass = pass & buffer[i].sa = s then
        return buffer[i].data;
      end;
    end;
  end;
  for i := P1_BUFFER + P2_BUFFER - 1 to 0 by -1 do
    if i < buffer_count then
      if buffer[i].pass != pass & buffer[i].sa = s then
        return buffer[i].data;
      end;
    end;
  end;
  return bank[s];
end;

procedure retire_oldest();
begin
  if buffer_count > 0 then
    bank[buffer[0].sa] := buffer[0].data;
    for i := 0 to P1_BUFFER + P2_BUFFER - 2 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;
end;

procedure append(pass: pass_index; s: sa_index; w: word);
begin
  buffer[buffer_count].pass := pass;
  buffer[buffer_count].sa := s;
  buffer[buffer_count].data := w;
  buffer_count := buffer_count + 1;
end;

-- POP GATING
-- An inbound pop needs room for its own write and for that of the packet in Q1.
function window_pop_allowed(): boolean;
var
  pending: 0..2;
begin
  pending := 1;
  if q1.kind != EMPTY & inbound[q1.sa] then
    pending := pending + 1;
  end;
  return pass_count(2) + pending <= P2_BUFFER;
end;

function pop_allowed(s: sa_index): boolean;
begin
  return !inbound[s] | window_pop_allowed();
end;

-- EVEN EDGE
-- Pass 1 reads at P4 and writes at P6, pass 2 checks at Q2 and pops.
procedure even_edge(next_pop: stage);
var
  bank_read: boolean;
  next_p5: stage;
  next_q2: stage;
  w: word;
begin
  bank_read := false;

  -- P4 read
  next_p5 := p4;
  if !hold & p4.kind != EMPTY then
    next_p5.hit := forward1.valid & forward1.sa = p4.sa
                   & (!inbound[p4.sa] | INBOUND_P1_HIT);
    if !next_p5.hit then
      if p4.kind = PACKET then
        next_p5.data := merged_read(1, p4.sa);
      end;
      bank_read := true;
    end;
  end;

  -- P6 write
  if !hold & p6.kind != EMPTY & p6.writes then
    assert pass_count(1) < P1_BUFFER "pass-1 write buffer overflow";
  end;

  -- Q2 check, forward register takes the word read
  next_q2 := q1;
  if q1.kind = WRITE then
    next_q2.writes := true;
    forward2.data := q1.data;
  elsif q1.kind = PACKET & inbound[q1.sa] then
    if forward2.valid & forward2.sa = q1.sa then
      w := forward2.data;
    else
      assert !q1.hit "pass-2 hit lost its forward register";
      w := q1.data;
    end;
    assert w = reference[q1.sa] "pass-2 window differs from the sequential model";
    next_q2.writes := window_passes(w, q1.seq);
    next_q2.data := w;
    forward2.data := w;
    if !next_q2.writes then
      undefine next_q2.data;
      undefine next_q2.seq;
    end;
  elsif q1.kind = PACKET then
    -- pass 2 never uses an outbound sequence word
    next_q2.writes := false;
    undefine forward2.data;
  end;
  if q1.kind != EMPTY then
    forward2.valid := true;
    forward2.sa := q1.sa;
    undefine next_q2.hit;
  end;

  -- retire and enter
  if !bank_read then
    retire_oldest();
  end;
  if !hold & p6.kind != EMPTY & p6.writes then
    append(1, p6.sa, p6.data);
  end;

  if !hold then
    p6 := empty_stage();
    p5 := next_p5;
    p4 := empty_stage();
  end;
  q2 := next_q2;
  q1 := empty_stage();
  pop := next_pop;
  even := false;
end;

-- ODD EDGE
-- Pass 1 finishes P5 and takes the next entry, pass 2 reads at Q1 and updates at Q3.
procedure odd_edge(next_p4: stage; external_hold: boolean);
var
  bank_read: boolean;
  next_p6: stage;
  w: word;
  full: boolean;
begin
  bank_read := false;

  -- P5
  next_p6 := p5;
  if !hold & p5.kind != EMPTY then
    if p5.hit then
      w := forward1.data;
    else
      w := p5.data;
    end;

    if p5.kind = WRITE then
      next_p6.data := p5.data;
      next_p6.writes := true;
      reference[p5.sa] := p5.data;
    elsif inbound[p5.sa] then
      assert w = reference[p5.sa] "pre-check window misses a finished pass-2 update";
      next_p6.data := w;
      next_p6.writes := false;
    else
      assert w = reference[p5.sa] "outbound counter lost an update";
      next_p6.data := counter_word((w.top + 1) % (MAX_VALUE + 1));
      next_p6.writes := true;
      reference[p5.sa] := next_p6.data;
    end;

    forward1.valid := true;
    forward1.sa := p5.sa;
    forward1.data := next_p6.data;
    if inbound[p5.sa] & !INBOUND_P1_HIT then
      undefine forward1.data;
    end;

    undefine next_p6.hit;
    if !next_p6.writes then
      undefine next_p6.data;
    end;
  end;

  -- Q1 read
  q1 := pop;
  if pop.kind != EMPTY then
    q1.hit := P2_SKIP_READ & forward2.valid & forward2.sa = pop.sa;
    if !q1.hit then
      if pop.kind = PACKET & inbound[pop.sa] then
        q1.data := merged_read(2, pop.sa);
      end;
      bank_read := true;
    end;
  end;

  -- Q3 window shift into the forward register and the buffer
  if q2.kind = PACKET & q2.writes then
    q2.data := window_update(q2.data, q2.seq);
    reference[q2.sa] := window_update(reference[q2.sa], q2.seq);
  elsif q2.kind = WRITE then
    reference[q2.sa] := q2.data;
  end;
  if q2.kind != EMPTY & q2.writes then
    assert pass_count(2) < P2_BUFFER "pass-2 write buffer overflow";
    assert forward2.sa = q2.sa "pass-2 forward register taken by another packet";
    forward2.data := q2.data;
  end;

  -- retire and enter
  if !bank_read then
    retire_oldest();
  end;
  if q2.kind != EMPTY & q2.writes then
    append(2, q2.sa, q2.data);
  end;
  q2 := empty_stage();
  pop := empty_stage();

  if !hold then
    p6 := next_p6;
    p5 := empty_stage();
    p4 := next_p4;
  end;

  -- hold for the next frame
  full := pass_count(1) = P1_BUFFER;
  if full & hold then
    if held_frames <= WAIT_LIMIT then
      held_frames := held_frames + 1;
    end;
  elsif !full then
    held_frames := 0;
  end;
  hold := external_hold | full;
  even := true;
end;

-- INPUTS
function packet(s: sa_index; n: value): stage;
var
  x: stage;
begin
  x := empty_stage();
  x.kind := PACKET;
  x.sa := s;
  if n > 0 then
    x.seq := n;
  end;
  return x;
end;

function table_write(s: sa_index; n: value): stage;
var
  x: stage;
begin
  x := empty_stage();
  x.kind := WRITE;
  x.sa := s;
  x.data := counter_word(n);
  return x;
end;

procedure count_gated(wanted: boolean);
begin
  if wanted & !window_pop_allowed() then
    if gated_pops <= WAIT_LIMIT then
      gated_pops := gated_pops + 1;
    end;
  else
    gated_pops := 0;
  end;
end;

ruleset s: sa_index; n: value do
  rule "even edge, pop a completion"
    even & pop_allowed(s) & (inbound[s] = (n > 0)) & (FULL_RATE != 1 | s = NUM_SAS - 1)
  ==>
  begin
    count_gated(inbound[s]);
    even_edge(packet(s, n));
  end;
end;

ruleset s: sa_index do
  rule "even edge, pop a table write"
    even & pop_allowed(s) & inbound[s] & FULL_RATE = 0
  ==>
  begin
    count_gated(true);
    even_edge(table_write(s, WRITE_VALUE));
  end;
end;

-- An inbound completion that is ready but gated is wanted.
ruleset wanted: boolean do
  rule "even edge, no pop"
    even & (!window_pop_allowed() | !wanted) & (FULL_RATE = 0 | wanted)
  ==>
  begin
    count_gated(wanted);
    even_edge(empty_stage());
  end;
end;

ruleset s: sa_index; external_hold: boolean do
  rule "odd edge, packet enters pass 1"
    !even & !hold
    & (FULL_RATE = 0 | (!external_hold & (FULL_RATE = 2 | s = NUM_SAS - 1)))
  ==>
  begin
    odd_edge(packet(s, 0), external_hold);
  end;

  rule "odd edge, table write enters pass 1"
    !even & !hold & !inbound[s] & FULL_RATE = 0
  ==>
  begin
    odd_edge(table_write(s, WRITE_VALUE), external_hold);
  end;
end;

ruleset external_hold: boolean do
  rule "odd edge, nothing enters pass 1"
    !even & (hold | FULL_RATE = 0) & (FULL_RATE = 0 | !external_hold)
  ==>
  begin
    odd_edge(empty_stage(), external_hold);
  end;
end;

-- The last INBOUND_SAS SAs are inbound.
startstate
  begin
    for s: sa_index do
      inbound[s] := s >= NUM_SAS - INBOUND_SAS;
    end;
    even := true;
    hold := false;
    for s: sa_index do
      bank[s] := zero_word();
      reference[s] := zero_word();
    end;
    p4 := empty_stage();
    p5 := empty_stage();
    p6 := empty_stage();
    pop := empty_stage();
    q1 := empty_stage();
    q2 := empty_stage();
    undefine forward1;
    forward1.valid := false;
    undefine forward2;
    forward2.valid := false;
    buffer_count := 0;
    undefine buffer;
    held_frames := 0;
    gated_pops := 0;
  end;

-- CHECKS
-- Rumur cannot compare a returned record inside a property, so this is a function.
function holds_reference(s: sa_index): boolean;
var
  w: word;
begin
  if !inbound[s] & p6.kind != EMPTY & p6.sa = s then
    w := p6.data;
  else
    w := merged_read(1, s);
  end;
  return w = reference[s];
end;

invariant "bank and buffers hold the sequential state"
  forall s: sa_index do
    holds_reference(s)
  end;

invariant "pass 1 held too long"
  held_frames <= WAIT_LIMIT;

invariant "pop gated too long"
  gated_pops <= WAIT_LIMIT;

invariant "full rate not held"
  FULL_RATE != 0 -> (!hold & gated_pops = 0);

liveness "pipelines and buffers drain"
  FULL_RATE != 0
  | p4.kind = EMPTY & p5.kind = EMPTY & p6.kind = EMPTY
    & pop.kind = EMPTY & q1.kind = EMPTY & q2.kind = EMPTY
    & buffer_count = 0;
