const
  BUCKETS: 2;
  CLASSES: 2;
  QUEUE_DEPTH: 2;
  WINDOW: 2;
  SEQ_MOD: 4;
  BATCH_MAX: 2;
  HELD_DEPTH: 1;
  THIEVES: 2;
  -- one owner entry for two buckets, so that an entry can be replaced
  OWNED: 1;
  -- one head per bucket and one descriptor per window entry
  OUTSTANDING: 4;

type
  bucket_t: 0..BUCKETS-1;
  class_t: 0..CLASSES-1;
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..WINDOW-1;
  owned_t: 0..OWNED-1;
  count_t: 0..15;
  thief_t: scalarset(THIEVES);

  -- the cluster that work is issued to; thief is undefined at the home
  place_t: record
    home: boolean;
    thief: thief_t;
  end;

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

  -- one bucket of issue table D
  issue_word_t: record
    owner: place_t;
    issue: seq_t;
  end;

  -- stage 2 register with the words that stage 1 read
  pick_t: record
    valid: boolean;
    batch: boolean;
    class: class_t;
    target: place_t;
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
    target: place_t;
  end;

  entry_state_t: enum { FREE, RESERVED, FILLED };

  -- fresh: reserved in the previous cycle, so the retire search sees it only
  -- in the reservation register
  window_entry_t: record
    state: entry_state_t;
    ready: boolean;
    fresh: boolean;
    bucket: bucket_t;
    seq: seq_t;
    data: seq_t;
    target: place_t;
  end;

  retire_t: record
    valid: boolean;
    bucket: bucket_t;
    seq: seq_t;
    data: seq_t;
    target: place_t;
  end;

  -- owner of a flow that a thief took at its head
  owner_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    thief: thief_t;
  end;

  -- flags of the head that the batch meets in the next cycle
  grant_t: record
    valid: boolean;
    thief: thief_t;
  end;

  head_flags_t: record
    valid: boolean;
    bucket: bucket_t;
    busy: boolean;
    known: boolean;
    thief: thief_t;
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
  batch_thief: thief_t;
  batch_picks: 0..BATCH_MAX;
  batch_waited: boolean;
  outstanding: array [0..OUTSTANDING-1] of work_t;
  outstanding_count: 0..OUTSTANDING;
  window: array [entry_t] of window_entry_t;
  held: array [0..HELD_DEPTH-1] of work_t;
  held_count: 0..HELD_DEPTH;
  retiring: retire_t;
  busy: array [bucket_t] of boolean;
  owners: array [owned_t] of owner_entry_t;
  owner_oldest: owned_t;
  head_flags: head_flags_t;
  match_used: boolean;

function same_place(x: place_t; y: place_t): boolean;
begin
  if x.home | y.home then
    return x.home = y.home;
  end;
  return x.thief = y.thief;
end;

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

procedure end_batch();
begin
  serving := false;
  undefine batch_class;
  undefine batch_thief;
  undefine batch_picks;
  undefine batch_waited;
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
      undefine issue_table[b].owner;
      issue_table[b].issue := 0;
      retire_table[b] := 0;
      busy[b] := false;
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
    undefine batch_thief;
    undefine batch_picks;
  undefine batch_waited;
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
    for o: owned_t do
      undefine owners[o];
      owners[o].valid := false;
    end;
    owner_oldest := 0;
    undefine head_flags;
    head_flags.valid := false;
    match_used := false;
  end;
end;

-- one firing is one core cycle. The environment picks an intake descriptor,
-- a steal grant and its thief, the completion that arrives (any one in
-- flight, as from several ports and the crossbar) and the egress ready.
-- Processors take every descriptor, so dispatcher credits are left out, and a
-- descriptor can complete from the cycle after its stage 2. A rewind reloads
-- the head register at once. intake = BUCKETS and arrival = OUTSTANDING mean
-- none.

function enabled(intake: 0..BUCKETS; arrival: 0..OUTSTANDING; egress_ready: boolean): boolean;
begin
  return (intake = BUCKETS | queues[class_of[intake]].count < QUEUE_DEPTH) &
         (egress_ready | retiring.valid) &
         (arrival = OUTSTANDING |
          (arrival < outstanding_count & (!outstanding[arrival].head | held_count < HELD_DEPTH)));
end;

procedure cycle(intake: 0..BUCKETS; arrival: 0..OUTSTANDING; egress_ready: boolean; grant: grant_t);
var
  retire_now: boolean;
  retire_last: boolean;
  retire_bucket: bucket_t;
  retire_next: seq_t;
  b: bucket_t;
  d: issue_word_t;
  r: seq_t;
  count: seq_t;
  issued: boolean;
  refused: boolean;
  reserve: boolean;
  entry: entry_t;
  w: work_t;
  pick: pick_t;
  index: 0..1;
  first: boolean;
  head_bucket: bucket_t;
  same: boolean;
  ours: boolean;
  flags_ok: boolean;
  allowed: boolean;
  hold: boolean;
  local_would: boolean;
  local_found: boolean;
  batch_picked: boolean;
  batch_refused: boolean;
  batch_over: boolean;
  window_ok: boolean;
  owner_match: boolean;
  owner_slot: owned_t;
  owner_free: boolean;
  busy_before: array [bucket_t] of boolean;
  owners_before: array [owned_t] of owner_entry_t;
  flags: head_flags_t;
  chained: boolean;
  a: work_t;
begin
  busy_before := busy;
  owners_before := owners;

  -- retire register; the flow goes idle when no entry waits on (b, s + 1).
  -- A fresh entry stands for the design's reservation register.

  retire_now := retiring.valid & egress_ready;
  retire_last := false;
  if retire_now then
    retire_bucket := retiring.bucket;
    retire_next := (retiring.seq + 1) % SEQ_MOD;
    assert retiring.seq = retire_table[retire_bucket] "completion retired out of order";
    assert retiring.data = retiring.seq "egress word carries another descriptor's completion";
    retire_last := true;
    for e: entry_t do
      if window[e].state != FREE then
        if window[e].bucket = retire_bucket & window[e].seq = retire_next then
          cover "retire finds the reservation of the cycle before" window[e].fresh;
          retire_last := false;
        end;
      end;
    end;
  end;

  -- stage 2: count with bypasses, ownership, reservation

  issued := false;
  refused := false;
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

    if count = 0 | same_place(d.owner, stage2.target) then
      issued := true;
    else
      refused := true;
    end;
    assert !(stage2.batch & refused) "stage 2 refuses a batch pick";
    if stage2.batch & count != 0 then
      cover "thief takes a flow that it owns in flight" true;
    end;

    if issued then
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
      w.target := stage2.target;
      if count != 0 then
        reserve := true;
        entry := first_free_entry();
        w.entry := entry;
      end;
    end;

    -- owner entry of the bucket, else a free one, else the oldest
    owner_match := false;
    owner_free := false;
    owner_slot := owner_oldest;
    for o: owned_t do
      if owners[o].valid then
        if owners[o].bucket = b then
          owner_match := true;
          owner_slot := o;
        end;
      end;
    end;
    if !owner_match then
      for o: owned_t do
        if !owner_free & !owners[o].valid then
          owner_free := true;
          owner_slot := o;
        end;
      end;
    end;
  end;

  -- stage 1: a granted steal first when the thief may take the head, then
  -- the lowest class

  undefine pick;
  pick.valid := false;
  batch_over := false;
  batch_refused := false;
  batch_picked := false;
  window_ok := free_entries() >= 2 | (free_entries() = 1 & !stage2.valid);
  if serving then
    first := batch_picks = 0;

    -- whether local issue would pick another queue than the batch's
    local_would := false;
    local_found := false;
    for c: class_t do
      if !local_found & !queues[c].blocked & pick_index(c) < queues[c].count then
        local_found := true;
        local_would := c != batch_class;
      end;
    end;

    index := pick_index(batch_class);
    if index >= queues[batch_class].count then
      cover "grant meets an empty queue with an empty reply" first;
      batch_over := true;
    else
      head_bucket := queues[batch_class].entries[index].bucket;
      assert head_flags.valid & head_flags.bucket = head_bucket "head flags of another flow";

      -- a descriptor of the flow in stage 2 is not yet in the flags
      same := false;
      ours := false;
      if stage2.valid then
        same := stage2.desc.bucket = head_bucket;
        ours := stage2.batch & !first;
      end;
      flags_ok := !head_flags.busy;
      if head_flags.busy & head_flags.known then
        flags_ok := head_flags.thief = batch_thief;
      end;
      if same then
        allowed := ours;
      else
        allowed := flags_ok;
      end;
      -- The first pick waits once on a pick in stage 2 whose outcome could change the
      -- decision, and also on a local pick of its queue that could flush it in a
      -- cycle that local issue would use.
      hold := false;
      if first & !batch_waited then
        hold := same & !ours & flags_ok;
        if stage2.valid then
          if !stage2.batch & stage2.class = batch_class & local_would then
            cover "first pick waits on a local pick of its queue in stage 2" !hold;
            hold := true;
          end;
        end;
      end;

      if allowed & !hold & window_ok then
        cover "batch takes behind its own pick of the flow" same;
        batch_picked := true;
        pick.valid := true;
        pick.batch := true;
        pick.class := batch_class;
        pick.target.home := false;
        pick.target.thief := batch_thief;
        pick.desc := queues[batch_class].entries[index];
      elsif first & (hold | allowed) then
        -- beats of a batch are consecutive, so only the first pick waits
        cover "first pick waits on another pick of its flow in stage 2" hold & same;
        cover "first pick waits for a window entry" !hold;
        batch_waited := batch_waited | hold;
      elsif allowed then
        cover "full window ends a batch" true;
        batch_over := true;
      else
        cover "grant refused at the head with an empty reply" first;
        cover "grant refused after its first pick waited" first & batch_waited;
        cover "batch ends at a refused flow after its first pick" !first;
        cover "flow refused for another thief" head_flags.known & head_flags.thief != batch_thief;
        -- conservative: the flags are those from before this cycle's retire
        cover "flow refused in the cycle of its last retire"
          retire_last & retire_bucket = head_bucket;
        if issue_table[head_bucket].issue != retire_table[head_bucket] then
          if !issue_table[head_bucket].owner.home then
            if issue_table[head_bucket].owner.thief = batch_thief then
              -- the thief's own flow is refused only after its entry was replaced
              assert forall o: owned_t do !owners[o].valid | owners[o].bucket != head_bucket end
                "batch refused a flow whose entry names the thief";
              cover "flow refused after its owner entry was replaced" true;
            end;
          end;
        end;
        batch_refused := true;
        batch_over := true;
      end;
    end;
  end;

  -- local issue takes every cycle without a batch pick
  if !pick.valid & window_ok then
    for c: class_t do
      if !pick.valid & !queues[c].blocked then
        index := pick_index(c);
        if index < queues[c].count then
          pick.valid := true;
          pick.batch := false;
          pick.class := c;
          pick.target.home := true;
          pick.desc := queues[c].entries[index];
        end;
      end;
    end;
    cover "local pick in the cycle of a batch refusal" batch_refused & pick.valid;
    cover "local pick while the first batch pick waits"
      serving & !batch_over & pick.valid;
  end;
  if pick.valid then
    pick.d := issue_table[pick.desc.bucket];
    pick.r := retire_table[pick.desc.bucket];
  end;

  -- a refusal flushes the pick behind it from the same queue
  if refused & pick.valid then
    if pick.class = stage2.class then
      cover "refusal flushes the pick behind it" !pick.batch;
      cover "refusal flushes the first batch pick" pick.batch;
      assert !(pick.batch & local_would) "batch pick flushed in a cycle that local issue would use";
      undefine pick;
      pick.valid := false;
    end;
  end;

  -- retire: R write, flag clear, successor search, wake of a blocked queue

  if retire_now then
    retire_table[retire_bucket] := retire_next;
    -- the owner of an idle bucket is never read
    if retire_next = issue_table[retire_bucket].issue then
      undefine issue_table[retire_bucket].owner;
    end;
    if retire_last then
      busy[retire_bucket] := false;
      for o: owned_t do
        if owners[o].valid then
          if owners[o].bucket = retire_bucket then
            cover "owner entry dropped at the flag clear" true;
            undefine owners[o];
            owners[o].valid := false;
          end;
        end;
      end;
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

  -- stage 2 writes D, the flag and the owner entries, reserves, commits or blocks

  for e: entry_t do
    if window[e].state != FREE then
      window[e].fresh := false;
    end;
  end;
  if issued then
    issue_table[b].owner := w.target;
    issue_table[b].issue := (d.issue + 1) % SEQ_MOD;
    busy[b] := true;
    pop(stage2.class);
    if reserve then
      window[entry].state := RESERVED;
      window[entry].ready := false;
      window[entry].fresh := true;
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

    if count = 0 then
      if stage2.batch then
        cover "owner entry replaced" !owner_match & !owner_free;
        owners[owner_slot].valid := true;
        owners[owner_slot].bucket := b;
        owners[owner_slot].thief := stage2.target.thief;
        if !owner_match & !owner_free then
          owner_oldest := (owner_oldest + 1) % OWNED;
        end;
      elsif owner_match then
        cover "owner entry dropped at a local take at the head" true;
        undefine owners[owner_slot];
        owners[owner_slot].valid := false;
      end;
    end;
  end;
  if refused then
    queues[stage2.class].blocked := true;
    queues[stage2.class].block_bucket := b;
    queues[stage2.class].block_seq := d.issue;
  end;

  -- batch picks are counted at the pick
  if batch_picked then
    batch_waited := false;
  end;
  if pick.valid then
    if pick.batch then
      batch_picks := batch_picks + 1;
      if batch_picks = BATCH_MAX then
        batch_over := true;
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
        e.target := a.target;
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
        retiring.target := window[e].target;
        undefine window[e];
        window[e].state := FREE;
      end;
    end;
    if !chained & held_count > 0 then
      retiring.valid := true;
      retiring.bucket := held[0].bucket;
      retiring.seq := held[0].seq;
      retiring.data := held[0].data;
      retiring.target := held[0].target;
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

  if grant.valid then
    serving := true;
    batch_class := fullest_class();
    batch_thief := grant.thief;
    batch_picks := 0;
    batch_waited := false;
  end;
  if intake < BUCKETS then
    alias q: queues[class_of[intake]] do
      q.entries[q.count].bucket := intake;
      q.entries[q.count].id := next_id[intake];
      q.count := q.count + 1;
    end;
    next_id[intake] := (next_id[intake] + 1) % SEQ_MOD;
  end;

  -- The head flags for the next cycle are formed as the design forms them,
  -- from the flags and entries at the start of this cycle with this cycle's
  -- take and retire, and not read back from the updated state.
  undefine flags;
  flags.valid := false;
  if serving then
    index := pick_index(batch_class);
    if index < queues[batch_class].count then
      head_bucket := queues[batch_class].entries[index].bucket;
      flags.valid := true;
      flags.bucket := head_bucket;
      flags.busy := busy_before[head_bucket];
      if retire_last & retire_bucket = head_bucket then
        flags.busy := false;
      end;
      flags.known := false;
      for o: owned_t do
        if owners_before[o].valid then
          if owners_before[o].bucket = head_bucket then
            flags.known := true;
            flags.thief := owners_before[o].thief;
          end;
        end;
      end;
      if issued & b = head_bucket then
        flags.busy := true;
        if count = 0 then
          flags.known := !w.target.home;
          undefine flags.thief;
          if !w.target.home then
            flags.thief := w.target.thief;
          end;
        end;
      end;
      if !flags.busy | !flags.known then
        flags.known := false;
        undefine flags.thief;
      end;
    end;
  end;
  head_flags := flags;

  -- Sequences are compared only within a bucket and any completion in flight
  -- can arrive next, so sequences are kept relative to R and the work in
  -- flight in order, and states that behave alike are stored once.
  for x: bucket_t do
    rebase(x);
  end;
  sort_outstanding();
end;

ruleset intake: 0..BUCKETS; arrival: 0..OUTSTANDING; egress_ready: boolean do
  rule "cycle"
    enabled(intake, arrival, egress_ready)
  ==>
  var grant: grant_t;
  begin
    undefine grant;
    grant.valid := false;
    cycle(intake, arrival, egress_ready, grant);
  end;

  ruleset thief: thief_t do
    rule "cycle with a grant"
      !serving & enabled(intake, arrival, egress_ready)
    ==>
    var grant: grant_t;
    begin
      grant.valid := true;
      grant.thief := thief;
      cycle(intake, arrival, egress_ready, grant);
    end;
  end;
end;

-- work in flight of a bucket: issued and not yet retired

function in_flight_work(b: bucket_t; owner_check: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to OUTSTANDING - 1 do
    if i < outstanding_count then
      if outstanding[i].bucket = b then
        if owner_check & !same_place(outstanding[i].target, issue_table[b].owner) then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if window[e].state = FILLED then
      if window[e].bucket = b then
        if owner_check & !same_place(window[e].target, issue_table[b].owner) then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to HELD_DEPTH - 1 do
    if i < held_count then
      if held[i].bucket = b then
        if owner_check & !same_place(held[i].target, issue_table[b].owner) then
          return 15;
        end;
        n := n + 1;
      end;
    end;
  end;
  if retiring.valid then
    if retiring.bucket = b then
      if owner_check & !same_place(retiring.target, issue_table[b].owner) then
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

-- the flag is kept by its own set and clear, and must equal D != R
invariant "in-flight flag"
  forall b: bucket_t do busy[b] = (in_flight(b) != 0) end;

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

-- an owner entry names the thief that D records for a flow in flight, and
-- a bucket has at most one entry
invariant "owner entry is the owner in D"
  forall o: owned_t do
    !owners[o].valid |
    (in_flight(owners[o].bucket) != 0 & !issue_table[owners[o].bucket].owner.home &
     issue_table[owners[o].bucket].owner.thief = owners[o].thief &
     forall k: owned_t do k = o | !owners[k].valid | owners[k].bucket != owners[o].bucket end)
  end;

-- the head flags hold the flag of their flow, and a thief they name is the
-- flow's owner while it is in flight
invariant "head flags follow the flow"
  !head_flags.valid |
  (head_flags.busy = (in_flight(head_flags.bucket) != 0) &
   (!head_flags.known |
    (!issue_table[head_flags.bucket].owner.home &
     issue_table[head_flags.bucket].owner.thief = head_flags.thief)));

-- with the R bypass of the current cycle a reservation never meets the
-- retire of its predecessor, so the search's match on it is never used
invariant "reservation match unused"
  !match_used;

liveness "drained"
  !serving & !stage2.valid & !retiring.valid & held_count = 0 &
  outstanding_count = 0 &
  (forall c: class_t do queues[c].count = 0 & !queues[c].blocked end) &
  (forall e: entry_t do window[e].state = FREE end);
