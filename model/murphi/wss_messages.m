const
  -- one home with intake and two thieves without queues of their own
  THIEVES: 2;
  BUCKETS: 2;
  CLASSES: 2;
  QUEUE_DEPTH: 2;
  WINDOW: 2;
  PORTS: 2;
  -- one batch buffer per thief, and one completion register to the home
  BATCH_MAX: 2;
  CHANNEL_DEPTH: 1;
  HELD_DEPTH: 1;
  SEQ_MOD: 4;

type
  thief_t: scalarset(THIEVES);

  -- the cluster a descriptor was issued to; thief is undefined at the home
  place_t: record
    home: boolean;
    thief: thief_t;
  end;
  bucket_t: 0..BUCKETS-1;
  class_t: 0..CLASSES-1;
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..WINDOW-1;
  port_t: scalarset(PORTS);
  count_t: 0..63;

  descriptor_t: record
    bucket: bucket_t;
    id: seq_t;
  end;

  -- a descriptor with its tag; data is the completion the processor returns
  work_t: record
    bucket: bucket_t;
    seq: seq_t;
    head: boolean;
    entry: entry_t;
    data: seq_t;
    target: place_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH-1] of descriptor_t;
    count: 0..QUEUE_DEPTH;
    blocked: boolean;
    block_bucket: bucket_t;
    block_seq: seq_t;
  end;

  -- issue table D (owner, issue) and retire table R (retire)
  flow_t: record
    owner: place_t;
    issue: seq_t;
    retire: seq_t;
  end;

  entry_state_t: enum { FREE, RESERVED, FILLED };

  window_entry_t: record
    state: entry_state_t;
    ready: boolean;
    bucket: bucket_t;
    seq: seq_t;
    data: seq_t;
    target: place_t;
  end;

  -- a processor port with one descriptor in service
  slot_t: record
    busy: boolean;
    work: work_t;
  end;

  thief_state_t: record
    outstanding: boolean;
    pending: boolean;
    buffer: array [0..BATCH_MAX-1] of work_t;
    buffered: 0..BATCH_MAX;
    channel: array [0..CHANNEL_DEPTH-1] of work_t;
    queued: 0..CHANNEL_DEPTH;
  end;

var
  class_of: array [bucket_t] of class_t;
  next_id: array [bucket_t] of seq_t;
  queues: array [class_t] of queue_t;
  flows: array [bucket_t] of flow_t;
  window: array [entry_t] of window_entry_t;
  home_ports: array [port_t] of slot_t;
  serving: boolean;
  batch_thief: thief_t;
  batch_class: class_t;
  batch_beats: 0..BATCH_MAX;
  held: array [0..HELD_DEPTH-1] of work_t;
  held_count: 0..HELD_DEPTH;
  thieves: array [thief_t] of thief_state_t;

-- flow-order arithmetic

function in_flight(b: bucket_t): seq_t;
begin
  return (flows[b].issue + SEQ_MOD - flows[b].retire) % SEQ_MOD;
end;

function same_place(a: place_t; b: place_t): boolean;
begin
  if a.home | b.home then
    return a.home = b.home;
  end;
  return a.thief = b.thief;
end;

function home_place(): place_t;
var p: place_t;
begin
  undefine p;
  p.home := true;
  return p;
end;

function thief_place(t: thief_t): place_t;
var p: place_t;
begin
  p.home := false;
  p.thief := t;
  return p;
end;

function allowed(b: bucket_t; target: place_t): boolean;
begin
  return in_flight(b) = 0 | same_place(flows[b].owner, target);
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do window[e].state = FREE end;
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if window[e].state = FREE then
      return e;
    end;
  end;
  error "no free window entry";
  return 0;
end;

function fullest_class(): class_t;
var best: class_t;
begin
  best := 0;
  for c: class_t do
    if queues[c].count > queues[best].count then
      best := c;
    end;
  end;
  return best;
end;

-- stage 1 of the home picks the lowest class that has work and is not blocked
function local_pick(c: class_t): boolean;
begin
  return queues[c].count > 0 & !queues[c].blocked &
    forall k: class_t do k >= c | queues[k].count = 0 | queues[k].blocked end;
end;

procedure pop(c: class_t);
begin
  alias q: queues[c] do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < q.count then
        q.entries[i] := q.entries[i + 1];
      else
        undefine q.entries[i];
      end;
    end;
    q.count := q.count - 1;
  end;
end;

procedure issue(c: class_t; target: place_t; var w: work_t);
var e: entry_t;
begin
  alias d: queues[c].entries[0]; f: flows[d.bucket] do
    assert d.id = f.issue "descriptor issued out of intake order";
    undefine w;
    w.bucket := d.bucket;
    w.seq := f.issue;
    w.head := in_flight(d.bucket) = 0;
    w.data := d.id;
    w.target := target;
    if !w.head then
      e := first_free_entry();
      window[e].state := RESERVED;
      window[e].ready := false;
      window[e].bucket := d.bucket;
      window[e].seq := f.issue;
      w.entry := e;
    end;
    f.owner := target;
    f.issue := (f.issue + 1) % SEQ_MOD;
  end;
  pop(c);
end;

procedure end_batch();
begin
  alias t: thieves[batch_thief] do
    if !t.outstanding then
      error "last batch beat at a cluster with no steal outstanding";
    end;
    t.outstanding := false;
  end;
  serving := false;
  undefine batch_thief;
  undefine batch_class;
  undefine batch_beats;
end;

procedure receive_beat(var w: work_t);
begin
  alias t: thieves[batch_thief] do
    if !t.outstanding then
      error "batch beat at a cluster with no steal outstanding";
    end;
    if t.buffered = BATCH_MAX then
      error "batch beat overflows the batch buffer";
    end;
    t.buffer[t.buffered] := w;
    t.buffered := t.buffered + 1;
  end;
end;

-- a completion enters the retire pipeline of the home
procedure arrive(var w: work_t; sender: place_t);
begin
  if !same_place(flows[w.bucket].owner, sender) then
    error "completion from a cluster that does not own the flow";
  end;
  if w.head then
    if w.seq != flows[w.bucket].retire then
      error "head completion out of turn";
    end;
    held[held_count] := w;
    held_count := held_count + 1;
  else
    alias e: window[w.entry] do
      if e.state != RESERVED then
        error "completion for a window entry that is not reserved";
      end;
      if e.bucket != w.bucket | e.seq != w.seq then
        error "completion for a window entry reserved for another descriptor";
      end;
      e.state := FILLED;
      e.data := w.data;
      e.target := w.target;
    end;
  end;
end;

procedure retire(b: bucket_t; s: seq_t; data: seq_t);
var next: seq_t;
    found: boolean;
begin
  assert s = flows[b].retire "completion retired out of order";
  assert data = s "egress word carries another descriptor's completion";
  next := (s + 1) % SEQ_MOD;
  flows[b].retire := next;

  -- search the window for the successor
  found := false;
  for e: entry_t do
    if window[e].state != FREE then
      if window[e].bucket = b & window[e].seq = next then
        if found then
          error "two window entries for one sequence";
        end;
        found := true;
        window[e].ready := true;
      end;
    end;
  end;

  -- wake a queue blocked on this sequence
  for c: class_t do
    if queues[c].blocked then
      if queues[c].block_bucket = b & queues[c].block_seq = next then
        queues[c].blocked := false;
        undefine queues[c].block_bucket;
        undefine queues[c].block_seq;
      end;
    end;
  end;
end;

function chain_ready(): boolean;
begin
  return exists e: entry_t do window[e].state = FILLED & window[e].ready end;
end;

-- start with the two flows in one class or in two classes

ruleset shared: boolean do
  startstate
  begin
    for b: bucket_t do
      if shared then
        class_of[b] := 0;
      else
        class_of[b] := b;
      end;
      next_id[b] := 0;
      flows[b].owner := home_place();
      flows[b].issue := 0;
      flows[b].retire := 0;
    end;
    for c: class_t do
      undefine queues[c];
      queues[c].count := 0;
      queues[c].blocked := false;
    end;
    for e: entry_t do
      undefine window[e];
      window[e].state := FREE;
    end;
    for p: port_t do
      undefine home_ports[p];
      home_ports[p].busy := false;
    end;
    serving := false;
    undefine batch_thief;
    undefine batch_class;
    undefine batch_beats;
    undefine held;
    held_count := 0;
    for t: thief_t do
      undefine thieves[t];
      thieves[t].outstanding := false;
      thieves[t].pending := false;
      thieves[t].buffered := 0;
      thieves[t].queued := 0;
    end;
  end;
end;

-- intake

ruleset b: bucket_t do
  rule "intake"
    queues[class_of[b]].count < QUEUE_DEPTH
  ==>
  begin
    alias q: queues[class_of[b]] do
      q.entries[q.count].bucket := b;
      q.entries[q.count].id := next_id[b];
      q.count := q.count + 1;
    end;
    next_id[b] := (next_id[b] + 1) % SEQ_MOD;
  end;
end;

-- local issue at the home

ruleset c: class_t; p: port_t do
  rule "local issue"
    !serving & local_pick(c) & free_entry_exists() & !home_ports[p].busy
  ==>
  var b: bucket_t;
  begin
    b := queues[c].entries[0].bucket;
    if allowed(b, home_place()) then
      issue(c, home_place(), home_ports[p].work);
      home_ports[p].busy := true;
    else
      queues[c].blocked := true;
      queues[c].block_bucket := b;
      queues[c].block_seq := flows[b].issue;
    end;
  end;
end;

-- steal request and grant

-- the arbiter grants whenever a thief waits and the home serves no batch,
-- which covers every load level and threshold setting

ruleset t: thief_t do
  rule "steal request"
    !thieves[t].outstanding & thieves[t].buffered = 0
  ==>
  begin
    thieves[t].outstanding := true;
    thieves[t].pending := true;
  end;

  rule "steal grant"
    thieves[t].pending & !serving
  ==>
  begin
    thieves[t].pending := false;
    serving := true;
    batch_thief := t;
    batch_class := fullest_class();
    batch_beats := 0;
  end;
end;

-- batch issue at the home, one descriptor per step

rule "batch issue"
  serving & (queues[batch_class].count = 0 | free_entry_exists() | batch_beats > 0)
==>
var b: bucket_t;
    w: work_t;
begin
  if queues[batch_class].count = 0 then
    end_batch();
  elsif !free_entry_exists() then
    -- beats of a batch are consecutive, so a full window ends it
    end_batch();
  else
    b := queues[batch_class].entries[0].bucket;
    if allowed(b, thief_place(batch_thief)) then
      issue(batch_class, thief_place(batch_thief), w);
      receive_beat(w);
      batch_beats := batch_beats + 1;
      if batch_beats = BATCH_MAX then
        end_batch();
      end;
    else
      end_batch();
    end;
  end;
end;

-- a thief serves its batch buffer in order on one processor port; a home
-- port holds one descriptor, so tracking FIFOs are one deep

ruleset t: thief_t do
  rule "thief completion"
    thieves[t].buffered > 0 & thieves[t].queued < CHANNEL_DEPTH
  ==>
  begin
    alias th: thieves[t] do
      th.channel[th.queued] := th.buffer[0];
      th.queued := th.queued + 1;
      for i := 0 to BATCH_MAX - 1 do
        if i + 1 < th.buffered then
          th.buffer[i] := th.buffer[i + 1];
        else
          undefine th.buffer[i];
        end;
      end;
      th.buffered := th.buffered - 1;
    end;
  end;
end;

-- completions enter the retire pipeline of the home

ruleset p: port_t do
  rule "home completion"
    home_ports[p].busy & (!home_ports[p].work.head | held_count < HELD_DEPTH)
  ==>
  begin
    arrive(home_ports[p].work, home_place());
    home_ports[p].busy := false;
    undefine home_ports[p].work;
  end;
end;

ruleset t: thief_t do
  rule "accept crossbar completion"
    thieves[t].queued > 0 & (!thieves[t].channel[0].head | held_count < HELD_DEPTH)
  ==>
  begin
    alias th: thieves[t] do
      arrive(th.channel[0], thief_place(t));
      for i := 0 to CHANNEL_DEPTH - 1 do
        if i + 1 < th.queued then
          th.channel[i] := th.channel[i + 1];
        else
          undefine th.channel[i];
        end;
      end;
      th.queued := th.queued - 1;
    end;
  end;
end;

-- retire, a chained entry ahead of a held head

rule "retire"
  chain_ready() | held_count > 0
==>
var b: bucket_t;
    s: seq_t;
    data: seq_t;
    chained: boolean;
begin
  chained := false;
  for e: entry_t do
    if !chained & window[e].state = FILLED & window[e].ready then
      chained := true;
      b := window[e].bucket;
      s := window[e].seq;
      data := window[e].data;
      undefine window[e];
      window[e].state := FREE;
    end;
  end;
  if !chained then
    b := held[0].bucket;
    s := held[0].seq;
    data := held[0].data;
    for i := 0 to HELD_DEPTH - 1 do
      if i + 1 < held_count then
        held[i] := held[i + 1];
      else
        undefine held[i];
      end;
    end;
    held_count := held_count - 1;
  end;
  retire(b, s, data);
end;

-- in-flight work of a bucket, wherever it is

const
  ALL: 0;
  NOT_HEAD: 1;
  OWNER: 2;
  MISPLACED: 8;

function weight(w: work_t; b: bucket_t; mode: 0..2): count_t;
begin
  if w.bucket != b then
    return 0;
  elsif mode = OWNER & !same_place(w.target, flows[b].owner) then
    return MISPLACED;
  elsif mode = NOT_HEAD & w.head then
    return 0;
  end;
  return 1;
end;

function in_flight_work(b: bucket_t; mode: 0..2): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    if home_ports[p].busy then
      n := n + weight(home_ports[p].work, b, mode);
    end;
  end;
  for t: thief_t do
    alias th: thieves[t] do
      for i := 0 to BATCH_MAX - 1 do
        if i < th.buffered then
          n := n + weight(th.buffer[i], b, mode);
        end;
      end;
      for i := 0 to CHANNEL_DEPTH - 1 do
        if i < th.queued then
          n := n + weight(th.channel[i], b, mode);
        end;
      end;
    end;
  end;
  for i := 0 to HELD_DEPTH - 1 do
    if i < held_count then
      n := n + weight(held[i], b, mode);
    end;
  end;
  for e: entry_t do
    if window[e].state = FILLED & window[e].bucket = b then
      if mode = OWNER & !same_place(window[e].target, flows[b].owner) then
        return MISPLACED;
      end;
      n := n + 1;
    end;
  end;
  return n;
end;

function window_entries(b: bucket_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if window[e].state != FREE then
      if window[e].bucket = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- properties

invariant "ownership"
  forall b: bucket_t do in_flight_work(b, OWNER) < MISPLACED end;

invariant "in-flight count"
  forall b: bucket_t do in_flight_work(b, ALL) = in_flight(b) end;

invariant "window entries"
  forall b: bucket_t do in_flight_work(b, NOT_HEAD) = window_entries(b) end;

-- no lost wake-up: a blocked queue waits for a sequence still to be
-- retired, and the entry of a flow's oldest descriptor is marked ready
invariant "blocked queue waits on work in flight"
  forall c: class_t do
    !queues[c].blocked |
    ((queues[c].block_seq + SEQ_MOD - flows[queues[c].block_bucket].retire) % SEQ_MOD >= 1 &
     (queues[c].block_seq + SEQ_MOD - flows[queues[c].block_bucket].retire) % SEQ_MOD <= in_flight(queues[c].block_bucket))
  end;

invariant "oldest window entry is ready"
  forall e: entry_t do
    window[e].state = FREE | window[e].ready | window[e].seq != flows[window[e].bucket].retire
  end;

liveness "drained"
  !serving & held_count = 0 &
  (forall c: class_t do queues[c].count = 0 & !queues[c].blocked end) &
  (forall b: bucket_t do in_flight(b) = 0 end) &
  (forall e: entry_t do window[e].state = FREE end);

cover "local issue refused"
  exists c: class_t do queues[c].blocked end;

cover "batch of two"
  serving & batch_beats = BATCH_MAX - 1 & queues[batch_class].count > 0;

cover "chained retire waiting"
  chain_ready() & held_count = HELD_DEPTH;

cover "flow on a thief while another thief waits"
  exists b: bucket_t do in_flight(b) > 1 & !flows[b].owner.home end &
  exists t: thief_t do thieves[t].pending end;
