const
  BUCKETS: 2;
  CLASSES: 2;
  QUEUE_DEPTH: 2;
  WINDOW: 2;
  SEQ_MOD: 4;
  BATCH_MAX: 2;
  HELD_DEPTH: 1;
  -- one head per bucket and one descriptor per window entry
  OUTSTANDING: 4;

type
  bucket_t: 0..BUCKETS-1;
  class_t: 0..CLASSES-1;
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..WINDOW-1;
  count_t: 0..15;

  descriptor_t: record
    bucket: bucket_t;
    id: seq_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH-1] of descriptor_t;
    count: 0..QUEUE_DEPTH;
    blocked: boolean;
    block_bucket: bucket_t;
    block_seq: seq_t;
  end;

  -- one bucket of issue table D; thief is the owner when not this cluster
  issue_word_t: record
    thief: boolean;
    issue: seq_t;
  end;

  -- stage 2 register with the words that stage 1 read; local_ok only for a batch pick
  pick_t: record
    valid: boolean;
    batch: boolean;
    local_ok: boolean;
    class: class_t;
    desc: descriptor_t;
    d: issue_word_t;
    r: seq_t;
  end;

  d_write_t: record
    valid: boolean;
    bucket: bucket_t;
    d: issue_word_t;
  end;

  r_write_t: record
    valid: boolean;
    bucket: bucket_t;
    value: seq_t;
  end;

  -- issued descriptor with its tag; data is the completion it returns
  work_t: record
    bucket: bucket_t;
    seq: seq_t;
    head: boolean;
    entry: entry_t;
    data: seq_t;
    thief: boolean;
  end;

  entry_state_t: enum { FREE, RESERVED, FILLED };

  window_entry_t: record
    state: entry_state_t;
    ready: boolean;
    bucket: bucket_t;
    seq: seq_t;
    data: seq_t;
    thief: boolean;
  end;

  retire_t: record
    valid: boolean;
    bucket: bucket_t;
    seq: seq_t;
    data: seq_t;
    thief: boolean;
  end;

  -- flow that stage 2 last found owned by another cluster than the thief, with
  -- its D word followed through every take
  refused_flow_t: record
    valid: boolean;
    bucket: bucket_t;
    d: issue_word_t;
  end;

var
  class_of: array [bucket_t] of class_t;
  next_id: array [bucket_t] of seq_t;
  queues: array [class_t] of queue_t;
  issue_table: array [bucket_t] of issue_word_t;
  retire_table: array [bucket_t] of seq_t;
  stage2: pick_t;
  last_d_write: d_write_t;
  last_r_write: r_write_t;
  serving: boolean;
  batch_class: class_t;
  batch_beats: 0..BATCH_MAX;
  outstanding: array [0..OUTSTANDING-1] of work_t;
  outstanding_count: 0..OUTSTANDING;
  window: array [entry_t] of window_entry_t;
  held: array [0..HELD_DEPTH-1] of work_t;
  held_count: 0..HELD_DEPTH;
  retiring: retire_t;
  steal_refused: array [class_t] of refused_flow_t;
  match_used: boolean;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if window[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if window[e].state = FREE then
      return e;
    end;
  end;
  error "reservation with no free window entry";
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

-- position in queue c of the next pick, behind a pick of c in stage 2
function pick_index(c: class_t): 0..1;
begin
  if stage2.valid then
    if stage2.class = c then
      return 1;
    end;
  end;
  return 0;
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

-- a batch pick that stage 2 would refuse again, from what it last found
function refused_head(c: class_t; i: 0..1): boolean;
begin
  return steal_refused[c].valid & !steal_refused[c].d.thief &
         steal_refused[c].bucket = queues[c].entries[i].bucket;
end;

procedure end_batch();
begin
  serving := false;
  undefine batch_class;
  undefine batch_beats;
end;

procedure add_outstanding(w: work_t);
begin
  if outstanding_count = OUTSTANDING then
    error "more work in flight than heads and window entries allow";
  end;
  outstanding[outstanding_count] := w;
  outstanding_count := outstanding_count + 1;
end;

procedure remove_outstanding(i: 0..OUTSTANDING-1);
begin
  for k := 0 to OUTSTANDING - 1 do
    if k >= i then
      if k + 1 < outstanding_count then
        outstanding[k] := outstanding[k + 1];
      else
        undefine outstanding[k];
      end;
    end;
  end;
  outstanding_count := outstanding_count - 1;
end;

function rebased(s: seq_t; b: bucket_t): seq_t;
begin
  return (s + SEQ_MOD - retire_table[b]) % SEQ_MOD;
end;

-- sequences of bucket b less R
procedure rebase(b: bucket_t);
begin
  next_id[b] := rebased(next_id[b], b);
  issue_table[b].issue := rebased(issue_table[b].issue, b);
  for c: class_t do
    alias q: queues[c] do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < q.count then
          if q.entries[i].bucket = b then
            q.entries[i].id := rebased(q.entries[i].id, b);
          end;
        end;
      end;
      if q.blocked then
        if q.block_bucket = b then
          q.block_seq := rebased(q.block_seq, b);
        end;
      end;
    end;
  end;
  if stage2.valid then
    if stage2.desc.bucket = b then
      stage2.desc.id := rebased(stage2.desc.id, b);
      stage2.d.issue := rebased(stage2.d.issue, b);
      stage2.r := rebased(stage2.r, b);
    end;
  end;
  if last_d_write.valid then
    if last_d_write.bucket = b then
      last_d_write.d.issue := rebased(last_d_write.d.issue, b);
    end;
  end;
  if last_r_write.valid then
    if last_r_write.bucket = b then
      last_r_write.value := rebased(last_r_write.value, b);
    end;
  end;
  for i := 0 to OUTSTANDING - 1 do
    if i < outstanding_count then
      if outstanding[i].bucket = b then
        outstanding[i].seq := rebased(outstanding[i].seq, b);
        outstanding[i].data := rebased(outstanding[i].data, b);
      end;
    end;
  end;
  for e: entry_t do
    if window[e].state != FREE then
      if window[e].bucket = b then
        window[e].seq := rebased(window[e].seq, b);
        if window[e].state = FILLED then
          window[e].data := rebased(window[e].data, b);
        end;
      end;
    end;
  end;
  for i := 0 to HELD_DEPTH - 1 do
    if i < held_count then
      if held[i].bucket = b then
        held[i].seq := rebased(held[i].seq, b);
        held[i].data := rebased(held[i].data, b);
      end;
    end;
  end;
  if retiring.valid then
    if retiring.bucket = b then
      retiring.seq := rebased(retiring.seq, b);
      retiring.data := rebased(retiring.data, b);
    end;
  end;
  for c: class_t do
    if steal_refused[c].valid then
      if steal_refused[c].bucket = b then
        steal_refused[c].d.issue := rebased(steal_refused[c].d.issue, b);
      end;
    end;
  end;
  retire_table[b] := 0;
end;

function later(x: work_t; y: work_t): boolean;
begin
  return x.bucket > y.bucket | (x.bucket = y.bucket & x.seq > y.seq);
end;

procedure sort_outstanding();
var
  k: 0..OUTSTANDING;
  w: work_t;
begin
  for i := 1 to OUTSTANDING - 1 do
    if i < outstanding_count then
      w := outstanding[i];
      k := i;
      while k > 0 & later(outstanding[k - 1], w) do
        outstanding[k] := outstanding[k - 1];
        k := k - 1;
      end;
      outstanding[k] := w;
    end;
  end;
end;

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
      undefine issue_table[b].thief;
      issue_table[b].issue := 0;
      retire_table[b] := 0;
    end;
    for c: class_t do
      undefine queues[c];
      queues[c].count := 0;
      queues[c].blocked := false;
    end;
    undefine stage2;
    stage2.valid := false;
    undefine last_d_write;
    last_d_write.valid := false;
    undefine last_r_write;
    last_r_write.valid := false;
    serving := false;
    undefine batch_class;
    undefine batch_beats;
    undefine outstanding;
    outstanding_count := 0;
    for e: entry_t do
      undefine window[e];
      window[e].state := FREE;
    end;
    undefine held;
    held_count := 0;
    undefine retiring;
    retiring.valid := false;
    for c: class_t do
      undefine steal_refused[c];
      steal_refused[c].valid := false;
    end;
    match_used := false;
  end;
end;

-- one firing is one core cycle. The environment picks an intake descriptor,
-- a steal grant, the completion that arrives (any one in flight, as from
-- several ports and the crossbar) and the egress ready. Processors take
-- every descriptor, so dispatcher credits are left out, and a descriptor can
-- complete from the cycle after its stage 2. A rewind reloads the head
-- register at once. intake = BUCKETS and arrival = OUTSTANDING mean none.

ruleset intake: 0..BUCKETS; grant: boolean; arrival: 0..OUTSTANDING; egress_ready: boolean do
  rule "cycle"
    (intake = BUCKETS | queues[class_of[intake]].count < QUEUE_DEPTH) &
    (!grant | !serving) &
    (egress_ready | retiring.valid) &
    (arrival = OUTSTANDING |
     (arrival < outstanding_count & (!outstanding[arrival].head | held_count < HELD_DEPTH)))
  ==>
  var
    retire_now: boolean;
    retire_bucket: bucket_t;
    retire_next: seq_t;
    b: bucket_t;
    d: issue_word_t;
    r: seq_t;
    count: seq_t;
    issued: boolean;
    convertible: boolean;
    refused: boolean;
    steal_miss: boolean;
    reserve: boolean;
    entry: entry_t;
    w: work_t;
    pick: pick_t;
    index: 0..1;
    batch_in_stage2: 0..1;
    batch_over: boolean;
    skip: boolean;
    skip_bucket: bucket_t;
    forget_at_r: boolean;
    forget_at_head: boolean;
    window_ok: boolean;
    chained: boolean;
    a: work_t;
  begin

    -- retire register

    retire_now := retiring.valid & egress_ready;
    if retire_now then
      retire_bucket := retiring.bucket;
      retire_next := (retiring.seq + 1) % SEQ_MOD;
      assert retiring.seq = retire_table[retire_bucket] "completion retired out of order";
      assert retiring.data = retiring.seq "egress word carries another descriptor's completion";
    end;

    -- stage 2: count with bypasses, ownership, reservation

    issued := false;
    convertible := false;
    refused := false;
    steal_miss := false;
    reserve := false;
    if stage2.valid then
      b := stage2.desc.bucket;
      d := stage2.d;
      if last_d_write.valid then
        if last_d_write.bucket = b then
          d := last_d_write.d;
        end;
      end;
      r := stage2.r;
      if last_r_write.valid then
        if last_r_write.bucket = b then
          r := last_r_write.value;
        end;
      end;
      if retire_now then
        if retire_bucket = b then
          r := retire_next;
        end;
      end;
      count := (d.issue + SEQ_MOD - r) % SEQ_MOD;

      if retire_now then
        cover "retire of (b, s) meets stage 2 of (b, s + 1)"
          retire_bucket = b & retire_next = d.issue;
      end;

      -- with one thief, a batch descriptor refused to it is in flight on the home
      if count = 0 | d.thief = stage2.batch then
        issued := true;
      elsif stage2.batch & stage2.local_ok then
        convertible := true;
      else
        refused := true;
      end;
      if stage2.batch & count != 0 then
        steal_miss := !d.thief;
      end;

      if issued | convertible then
        assert queues[stage2.class].count > 0 "stage 2 issues from an empty queue";
        assert queues[stage2.class].entries[0].bucket = b &
               queues[stage2.class].entries[0].id = stage2.desc.id
          "stage 2 issues a descriptor other than its queue head";
        assert stage2.desc.id = d.issue "descriptor issued out of intake order";
        undefine w;
        w.bucket := b;
        w.seq := d.issue;
        w.head := count = 0;
        w.data := stage2.desc.id;
        w.thief := issued & stage2.batch;
        if count != 0 then
          reserve := true;
          entry := first_free_entry();
          w.entry := entry;
        end;
      end;
    end;

    -- stage 1: a granted steal first, then the lowest class

    undefine pick;
    pick.valid := false;
    batch_over := false;
    skip := false;
    window_ok := free_entries() >= 2 | (free_entries() = 1 & !stage2.valid);
    if serving then
      index := pick_index(batch_class);
      batch_in_stage2 := 0;
      if stage2.valid then
        if stage2.batch then
          batch_in_stage2 := 1;
        end;
      end;
      if batch_beats + batch_in_stage2 < BATCH_MAX then
        if index >= queues[batch_class].count then
          if batch_in_stage2 = 0 then
            batch_over := true;
          end;
        elsif refused_head(batch_class, index) then
          -- no table read, and local issue keeps the cycle
          cover "grant ended on a refused flow with an empty reply"
            batch_beats + batch_in_stage2 = 0;
          cover "batch ended on a refused flow after its first pick"
            batch_beats + batch_in_stage2 > 0;
          skip := true;
          skip_bucket := queues[batch_class].entries[index].bucket;
          assert issue_table[skip_bucket].issue != retire_table[skip_bucket] &
                 !issue_table[skip_bucket].thief
            "batch ended on a flow that the thief may take";
          -- A refused flow is forgotten only at the end of the cycle of its last R write,
          -- so the grant can still end here while the flow goes idle. This loses a steal,
          -- not order, and is why D and R are checked before this cycle's writes.
          cover "grant ended on a refused flow whose last retire writes R now"
            retire_now & retire_bucket = skip_bucket &
            retire_next = issue_table[skip_bucket].issue;
          batch_over := true;
        elsif window_ok then
          pick.valid := true;
          pick.batch := true;
          pick.local_ok := !queues[batch_class].blocked;
          for c: class_t do
            if c < batch_class & !queues[c].blocked & pick_index(c) < queues[c].count then
              pick.local_ok := false;
            end;
          end;
          pick.class := batch_class;
          pick.desc := queues[batch_class].entries[index];
        elsif batch_beats + batch_in_stage2 > 0 then
          -- beats of a batch are consecutive, so a full window ends it
          cover "full window ends a batch" true;
          batch_over := true;
        end;
      end;
    end;
    if (!serving | skip) & window_ok then
      for c: class_t do
        if !pick.valid & !queues[c].blocked then
          index := pick_index(c);
          if index < queues[c].count then
            pick.valid := true;
            pick.batch := false;
            pick.class := c;
            pick.desc := queues[c].entries[index];
          end;
        end;
      end;
      if skip then
        cover "local pick in the cycle of a skip" pick.valid;
      end;
    end;
    if pick.valid then
      pick.d := issue_table[pick.desc.bucket];
      pick.r := retire_table[pick.desc.bucket];
    end;

    -- A refused batch descriptor goes to local issue only when the batch pick behind it
    -- can turn local as well, since the batch has then ended.
    if convertible then
      if pick.valid & pick.batch & !pick.local_ok then
        cover "batch refusal of the home's flow behind a ready lower class or a blocked queue" true;
        refused := true;
        reserve := false;
      else
        cover "refused batch descriptor issued locally" pick.valid;
        issued := true;
        if pick.valid then
          pick.batch := false;
          undefine pick.local_ok;
        end;
      end;
    end;

    -- a refusal flushes the pick behind it from the same queue
    if refused & pick.valid then
      if pick.class = stage2.class then
        cover "refusal flushes the pick behind it" true;
        undefine pick;
        pick.valid := false;
      end;
    end;

    -- retire: R write, successor search, wake of a blocked queue

    if retire_now then
      retire_table[retire_bucket] := retire_next;
      -- the owner of an idle bucket is never read
      if retire_next = issue_table[retire_bucket].issue then
        undefine issue_table[retire_bucket].thief;
      end;
      for e: entry_t do
        if window[e].state != FREE then
          if window[e].bucket = retire_bucket & window[e].seq = retire_next then
            window[e].ready := true;
          end;
        end;
      end;
      for c: class_t do
        if queues[c].blocked then
          if queues[c].block_bucket = retire_bucket & queues[c].block_seq = retire_next then
            cover "blocked queue woken" true;
            queues[c].blocked := false;
            undefine queues[c].block_bucket;
            undefine queues[c].block_seq;
          end;
        end;
      end;
    end;

    -- stage 2 writes D, reserves, commits or blocks

    if issued then
      issue_table[b].thief := w.thief;
      issue_table[b].issue := (d.issue + 1) % SEQ_MOD;
      pop(stage2.class);
      if reserve then
        window[entry].state := RESERVED;
        window[entry].ready := false;
        window[entry].bucket := b;
        window[entry].seq := d.issue;
        if retire_now then
          if retire_bucket = b & retire_next = d.issue then
            window[entry].ready := true;
            match_used := true;
          end;
        end;
      end;
      add_outstanding(w);
      if stage2.batch then
        if w.thief then
          batch_beats := batch_beats + 1;
        end;
        if batch_beats = BATCH_MAX | !w.thief then
          batch_over := true;
        end;
      end;
    end;
    if refused then
      if stage2.batch then
        cover "batch ends at a refusal" batch_beats > 0;
        batch_over := true;
      else
        queues[stage2.class].blocked := true;
        queues[stage2.class].block_bucket := b;
        queues[stage2.class].block_seq := d.issue;
      end;
    end;

    -- refused flow of each class

    for c: class_t do
      alias m: steal_refused[c] do
        if steal_miss & stage2.class = c then
          m.valid := true;
          m.bucket := b;
          m.d := d;
          if issued then
            m.d.issue := (d.issue + 1) % SEQ_MOD;
          end;
        elsif m.valid then
          forget_at_r := retire_now & retire_bucket = m.bucket & retire_next = m.d.issue;
          forget_at_head := issued & b = m.bucket & count = 0;
          cover "refused flow forgotten at its R write" forget_at_r;
          cover "refused flow forgotten at a take at its head" forget_at_head;
          if forget_at_r | forget_at_head then
            undefine m;
            m.valid := false;
          elsif issued & b = m.bucket then
            m.d.issue := (d.issue + 1) % SEQ_MOD;
          end;
        end;
      end;
    end;

    if batch_over then
      end_batch();
    end;

    -- arriving completion

    if arrival < OUTSTANDING then
      a := outstanding[arrival];
      remove_outstanding(arrival);
      cover "completion fills its entry while a retire goes on" !a.head & retire_now;
      if a.head then
        assert a.seq = retire_table[a.bucket] "head completion out of turn";
        held[held_count] := a;
        held_count := held_count + 1;
      else
        alias e: window[a.entry] do
          assert e.state = RESERVED "completion for a window entry that is not reserved";
          assert e.bucket = a.bucket & e.seq = a.seq
            "completion for a window entry reserved for another descriptor";
          e.state := FILLED;
          e.data := a.data;
          e.thief := a.thief;
        end;
      end;
    end;

    -- next retire: a ready entry ahead of a held head

    if retire_now | !retiring.valid then
      undefine retiring;
      retiring.valid := false;
      chained := false;
      for e: entry_t do
        if !chained & window[e].state = FILLED & window[e].ready then
          chained := true;
          cover "chained retire ahead of a head completion" held_count > 0;
          retiring.valid := true;
          retiring.bucket := window[e].bucket;
          retiring.seq := window[e].seq;
          retiring.data := window[e].data;
          retiring.thief := window[e].thief;
          undefine window[e];
          window[e].state := FREE;
        end;
      end;
      if !chained & held_count > 0 then
        retiring.valid := true;
        retiring.bucket := held[0].bucket;
        retiring.seq := held[0].seq;
        retiring.data := held[0].data;
        retiring.thief := held[0].thief;
        for i := 0 to HELD_DEPTH - 1 do
          if i + 1 < held_count then
            held[i] := held[i + 1];
          else
            undefine held[i];
          end;
        end;
        held_count := held_count - 1;
      end;
    end;

    -- the last writes are kept only for a pick of their bucket

    undefine last_d_write;
    last_d_write.valid := false;
    undefine last_r_write;
    last_r_write.valid := false;
    if pick.valid then
      if issued & b = pick.desc.bucket then
        last_d_write.valid := true;
        last_d_write.bucket := b;
        last_d_write.d := issue_table[b];
      end;
      if retire_now & retire_bucket = pick.desc.bucket then
        last_r_write.valid := true;
        last_r_write.bucket := retire_bucket;
        last_r_write.value := retire_next;
      end;
    end;
    stage2 := pick;

    -- steal grant and intake

    if grant then
      serving := true;
      batch_class := fullest_class();
      batch_beats := 0;
    end;
    if intake < BUCKETS then
      alias q: queues[class_of[intake]] do
        q.entries[q.count].bucket := intake;
        q.entries[q.count].id := next_id[intake];
        q.count := q.count + 1;
      end;
      next_id[intake] := (next_id[intake] + 1) % SEQ_MOD;
    end;

    -- Sequences are compared only within a bucket and any completion in flight
    -- can arrive next, so sequences are kept relative to R and the work in
    -- flight in order, and states that behave alike are stored once.
    for x: bucket_t do
      rebase(x);
    end;
    sort_outstanding();
  end;
end;

-- work in flight of a bucket: issued and not yet retired

function in_flight_work(b: bucket_t; thief_check: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to OUTSTANDING - 1 do
    if i < outstanding_count then
      if outstanding[i].bucket = b then
        if thief_check & outstanding[i].thief != issue_table[b].thief then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if window[e].state = FILLED then
      if window[e].bucket = b then
        if thief_check & window[e].thief != issue_table[b].thief then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to HELD_DEPTH - 1 do
    if i < held_count then
      if held[i].bucket = b then
        if thief_check & held[i].thief != issue_table[b].thief then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  if retiring.valid then
    if retiring.bucket = b then
      if thief_check & retiring.thief != issue_table[b].thief then
        return 15;
      end;
      n := n + 1;
    end;
  end;
  return n;
end;

function awaited(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to OUTSTANDING - 1 do
    if i < outstanding_count then
      if !outstanding[i].head then
        if outstanding[i].entry = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function in_flight(b: bucket_t): seq_t;
begin
  return (issue_table[b].issue + SEQ_MOD - retire_table[b]) % SEQ_MOD;
end;

invariant "ownership"
  forall b: bucket_t do in_flight_work(b, true) < 15 end;

invariant "in-flight count"
  forall b: bucket_t do in_flight_work(b, false) = in_flight(b) end;

invariant "every reserved entry awaits exactly one completion"
  forall e: entry_t do
    (window[e].state = RESERVED & awaited(e) = 1) |
    (window[e].state != RESERVED & awaited(e) = 0)
  end;

-- no lost wake-up: a blocked queue waits for a sequence still to be
-- retired, and the entry of a flow's oldest descriptor is marked ready
invariant "blocked queue waits on work in flight"
  forall c: class_t do
    !queues[c].blocked |
    ((queues[c].block_seq + SEQ_MOD - retire_table[queues[c].block_bucket]) % SEQ_MOD >= 1 &
     (queues[c].block_seq + SEQ_MOD - retire_table[queues[c].block_bucket]) % SEQ_MOD <= in_flight(queues[c].block_bucket))
  end;

invariant "oldest window entry is ready"
  forall e: entry_t do
    window[e].state = FREE | window[e].ready | window[e].seq != retire_table[window[e].bucket]
  end;

-- a kept refused flow has work in flight and its D word as in D, so stage 2
-- finds it at its head only in the cycle of the R write that drops it
invariant "kept refused flow is in flight"
  forall c: class_t do
    !steal_refused[c].valid |
    (in_flight(steal_refused[c].bucket) != 0 &
     steal_refused[c].d.issue = issue_table[steal_refused[c].bucket].issue &
     steal_refused[c].d.thief = issue_table[steal_refused[c].bucket].thief)
  end;

-- with the R bypass of the current cycle a reservation never meets the
-- retire of its predecessor, so the search's match on it is never used
invariant "reservation match unused"
  !match_used;

liveness "drained"
  !serving & !stage2.valid & !retiring.valid & held_count = 0 &
  outstanding_count = 0 &
  (forall c: class_t do queues[c].count = 0 & !queues[c].blocked end) &
  (forall e: entry_t do window[e].state = FREE end);
