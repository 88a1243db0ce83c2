-- FLUSH_HANDSHAKE false is the epoch bit alone, which fails after two core resets.
-- DROP_STRAY_FLUSH false matches a flush completion by its tag alone, which fails
-- after three.
const
  FLUSH_HANDSHAKE: true;
  DROP_STRAY_FLUSH: true;
  MAX_RESETS: 3;
  NUM_TAGS: 2;
  NUM_SAS: 3;
  NUM_QUEUES: 2;
  WINDOW: 2;
  MAX_SEQ: 3;
  CLUSTER_DEPTH: 8;
  NUM_HANDLES: 8;

type
  tag_index: 0..NUM_TAGS-1;
  sa_index: 0..NUM_SAS-1;
  queue_index: 0..NUM_QUEUES-1;
  seq_number: 0..MAX_SEQ;
  handle_index: 0..NUM_HANDLES-1;
  cluster_index: 0..CLUSTER_DEPTH-1;
  epoch_bit: 0..1;

  descriptor: record
    flush: boolean;
    epoch: epoch_bit;
    tag: tag_index;
    sa: sa_index;
    seq: seq_number;
    handle: handle_index;
  end;

  tag_record: record
    sa: sa_index;
    done: boolean;
    seq: seq_number;               -- completion row, valid when done
    handle: handle_index;
    icv_good: boolean;
  end;

  ordering_queue: record
    count: 0..NUM_TAGS;
    tags: array[0..NUM_TAGS-1] of tag_index;
  end;

  issued_packet: record
    handle: handle_index;
    sa: sa_index;
    seq: seq_number;
  end;

  issue_order: record
    count: 0..NUM_TAGS;
    packets: array[0..NUM_TAGS-1] of issued_packet;
  end;

var
  -- BLOCK STATE
  epoch: epoch_bit;
  flush_done: boolean;
  tag_busy: array[tag_index] of boolean;
  records: array[tag_index] of tag_record;
  queues: array[queue_index] of ordering_queue;
  counter: array[sa_index] of seq_number;
  window_top: array[sa_index] of seq_number;
  window_map: array[sa_index] of array[0..WINDOW-1] of boolean;

  -- CIPHER CLUSTER, oldest first
  cluster_count: 0..CLUSTER_DEPTH;
  cluster: array[cluster_index] of descriptor;

  -- REFERENCE STATE
  resets: 0..MAX_RESETS;
  owner: array[tag_index] of handle_index;
  order: array[queue_index] of issue_order;
  accepted: array[sa_index] of array[1..MAX_SEQ] of boolean;

-- SA 0 is outbound, SA 1 and SA 2 are inbound, and SA 2 shares queue 0 with SA 0
function inbound(s: sa_index): boolean;
begin
  return s != 0;
end;

function queue_of(s: sa_index): queue_index;
begin
  return s % NUM_QUEUES;
end;

-- WINDOW
function window_passes(s: sa_index; n: seq_number): boolean;
begin
  if n > window_top[s] then
    return true;
  end;
  if window_top[s] - n >= WINDOW then
    return false;
  end;
  return !window_map[s][window_top[s] - n];
end;

procedure window_update(s: sa_index; n: seq_number);
var
  shift: 0..MAX_SEQ;
begin
  if n > window_top[s] then
    shift := n - window_top[s];
    for i := WINDOW - 1 to 0 by -1 do
      if i >= shift then
        window_map[s][i] := window_map[s][i - shift];
      else
        window_map[s][i] := false;
      end;
    end;
    window_map[s][0] := true;
    window_top[s] := n;
  else
    window_map[s][window_top[s] - n] := true;
  end;
end;

-- HANDLES
function handle_in_use(h: handle_index): boolean;
begin
  for i: cluster_index do
    if i < cluster_count then
      if !cluster[i].flush & cluster[i].handle = h then
        return true;
      end;
    end;
  end;
  for q: queue_index do
    for i := 0 to NUM_TAGS - 1 do
      if i < order[q].count then
        if order[q].packets[i].handle = h then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function free_handle(): handle_index;
begin
  for h: handle_index do
    if !handle_in_use(h) then
      return h;
    end;
  end;
  error "no free handle, NUM_HANDLES too small";
  return 0;
end;

-- CLUSTER
procedure cluster_push(d: descriptor);
begin
  assert cluster_count < CLUSTER_DEPTH "cluster depth too small";
  cluster[cluster_count] := d;
  cluster_count := cluster_count + 1;
end;

procedure cluster_remove(i: cluster_index);
begin
  for j: cluster_index do
    if j >= i & j + 1 < cluster_count then
      cluster[j] := cluster[j + 1];
    end;
  end;
  cluster_count := cluster_count - 1;
  undefine cluster[cluster_count];
end;

-- PASS 1
procedure issue(s: sa_index; t: tag_index; n: seq_number);
var
  h: handle_index;
  q: queue_index;
  d: descriptor;
begin
  h := free_handle();
  q := queue_of(s);

  assert !tag_busy[t] "tag taken twice";
  tag_busy[t] := true;
  undefine records[t];
  records[t].sa := s;
  records[t].done := false;
  owner[t] := h;

  assert queues[q].count < NUM_TAGS "queue overflow";
  queues[q].tags[queues[q].count] := t;
  queues[q].count := queues[q].count + 1;
  order[q].packets[order[q].count].handle := h;
  order[q].packets[order[q].count].sa := s;
  order[q].packets[order[q].count].seq := n;
  order[q].count := order[q].count + 1;

  undefine d;
  d.flush := false;
  d.epoch := epoch;
  d.tag := t;
  d.sa := s;
  d.seq := n;
  d.handle := h;
  cluster_push(d);
end;

ruleset s: sa_index; t: tag_index do
  rule "issue outbound"
    !inbound(s) & flush_done & !tag_busy[t] & counter[s] < MAX_SEQ
  ==>
  begin
    counter[s] := counter[s] + 1;
    issue(s, t, counter[s]);
  end;
end;

-- The pre-check sees the window as it stands; pass 2 decides.
ruleset s: sa_index; t: tag_index; n: 1..MAX_SEQ do
  rule "issue inbound"
    inbound(s) & flush_done & !tag_busy[t] & window_passes(s, n)
  ==>
  begin
    issue(s, t, n);
  end;
end;

-- COMPLETION INTAKE
procedure take_completion(d: descriptor; good: boolean);
begin
  if !flush_done then
    if d.flush & d.epoch = epoch then
      flush_done := true;
    end;
  elsif d.epoch != epoch then
    -- dropped, old epoch
  elsif d.flush & DROP_STRAY_FLUSH then
    -- dropped, no flush awaited
  elsif !tag_busy[d.tag] then
    -- dropped, tag not outstanding
  elsif records[d.tag].done then
    error "second completion for an outstanding tag";
  else
    assert !d.flush "flush completion matched to a packet";
    assert owner[d.tag] = d.handle "completion matched to another packet";
    records[d.tag].done := true;
    records[d.tag].seq := d.seq;
    records[d.tag].handle := d.handle;
    records[d.tag].icv_good := good;
  end;
end;

-- A flush completes only after every descriptor taken before it.
ruleset i: cluster_index; good: boolean do
  rule "cipher completion"
    i < cluster_count
    & (!cluster[i].flush | i = 0)
    & (good | (!cluster[i].flush & inbound(cluster[i].sa)))
  ==>
  var
    d: descriptor;
  begin
    d := cluster[i];
    cluster_remove(i);
    take_completion(d, good);
  end;
end;

-- PASS 2
ruleset q: queue_index do
  rule "pop head"
    queues[q].count > 0 & records[queues[q].tags[0]].done
  ==>
  var
    t: tag_index;
    r: tag_record;
    p: issued_packet;
  begin
    t := queues[q].tags[0];
    r := records[t];
    p := order[q].packets[0];

    assert r.handle = p.handle "beat out of descriptor order";
    assert r.sa = p.sa & r.seq = p.seq "beat carries the data of another packet";

    if inbound(r.sa) & r.icv_good then
      if window_passes(r.sa, r.seq) then
        assert !accepted[r.sa][r.seq] "window accepted a sequence number twice";
        accepted[r.sa][r.seq] := true;
        window_update(r.sa, r.seq);
      end;
    end;

    tag_busy[t] := false;
    undefine records[t];
    undefine owner[t];
    for i := 0 to NUM_TAGS - 2 do
      if i + 1 < queues[q].count then
        queues[q].tags[i] := queues[q].tags[i + 1];
        order[q].packets[i] := order[q].packets[i + 1];
      end;
    end;
    queues[q].count := queues[q].count - 1;
    order[q].count := order[q].count - 1;
    undefine queues[q].tags[queues[q].count];
    undefine order[q].packets[order[q].count];
  end;
end;

-- CORE RESET
procedure clear_block();
begin
  for t: tag_index do
    tag_busy[t] := false;
  end;
  undefine records;
  undefine owner;
  for q: queue_index do
    queues[q].count := 0;
    undefine queues[q].tags;
    order[q].count := 0;
    undefine order[q].packets;
  end;
  for s: sa_index do
    if inbound(s) then
      undefine counter[s];
      window_top[s] := 0;
      for i := 0 to WINDOW - 1 do
        window_map[s][i] := false;
      end;
    else
      counter[s] := 0;
      undefine window_top[s];
      undefine window_map[s];
    end;
    for n := 1 to MAX_SEQ do
      accepted[s][n] := false;
    end;
  end;
end;

-- The cluster keeps every descriptor that it has taken.
rule "core reset"
  resets < MAX_RESETS
==>
var
  d: descriptor;
begin
  resets := resets + 1;
  epoch := 1 - epoch;
  clear_block();

  flush_done := !FLUSH_HANDSHAKE;
  if FLUSH_HANDSHAKE then
    undefine d;
    d.flush := true;
    d.epoch := epoch;
    d.tag := 0;
    cluster_push(d);
  end;
end;

rule "idle"
  cluster_count = 0 & flush_done & forall q: queue_index do queues[q].count = 0 end
==>
begin
end;

startstate
begin
  undefine cluster;
  cluster_count := 0;
  epoch := 0;
  resets := 0;
  clear_block();
  flush_done := true;
end;

-- NO DEADLOCK
-- Every queued packet has its completion in the buffer or still in the cluster.
invariant "queued packet can complete"
  forall q: queue_index do
    forall i: 0..NUM_TAGS-1 do
      i < queues[q].count ->
        (records[queues[q].tags[i]].done
         | exists j: cluster_index do
             j < cluster_count & !cluster[j].flush & cluster[j].epoch = epoch
             & cluster[j].tag = queues[q].tags[i]
           end)
    end
  end;

invariant "awaited flush is in the cluster"
  !flush_done ->
    exists j: cluster_index do
      j < cluster_count & cluster[j].flush & cluster[j].epoch = epoch
    end;
