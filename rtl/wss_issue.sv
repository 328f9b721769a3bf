module wss_issue
  import wss_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [HOME_W-1:0]              cfg_cluster_id,
  output logic                           init_done,

  input  logic [CLASSES-1:0]             head_valid,
  input  logic [CLASSES-1:0]             head_pending,
  input  logic [CLASSES-1:0][BUCKET_W-1:0] head_next_bucket,
  input  logic [CLASSES-1:0][DESC_W-1:0] head_data,
  input  logic [CLASS_W-1:0]             fullest_class,
  input  logic [CLASS_W-1:0]             fullest_next,
  output logic [CLASSES-1:0]             pop,
  output logic [CLASSES-1:0]             commit,
  output logic [CLASSES-1:0]             rewind,

  output logic                           loc_valid,
  output logic [DESC_W-1:0]              loc_desc,
  output logic [TAG_W-1:0]               loc_tag,
  input  logic                           loc_credit_return,

  input  logic                           rt_wr_valid,
  input  logic [BUCKET_W-1:0]            rt_wr_bucket,
  input  logic [SEQ_W-1:0]               rt_wr_seq,
  input  logic                           rt_wr_last,

  input  logic [WIN_IDX_W:0]             win_free_count,
  input  logic [WIN_IDX_W-1:0]           win_free_index,
  output logic                           win_reserve,
  output logic [BUCKET_W-1:0]            win_reserve_bucket,
  output logic [SEQ_W-1:0]               win_reserve_seq,

  input  logic                           stl_grant_valid,
  input  logic [HOME_W-1:0]              stl_grant_thief,
  output logic                           stl_bout_valid,
  output logic                           stl_bout_last,
  output logic                           stl_bout_empty,
  output logic [DESC_W-1:0]              stl_bout_data,
  output logic [TAG_W-1:0]               stl_bout_tag,

  output logic                           ev_refused,
  output logic                           ev_batch_desc,

  input  logic                           bist_active,
  input  logic                           bist_rd_en,
  input  logic                           bist_wr_en,
  input  logic [6:0]                     bist_addr,
  input  logic                           bist_data,
  input  logic                           bist_compare,
  input  logic                           bist_expect,
  input  logic                           bist_clear,
  output logic [1:0]                     bist_fail
);

  localparam int TABLE_AW = BUCKET_W - 1;
  localparam int OWNER_LSB = SEQ_W;
  localparam int ENTRY_W = SEQ_W + HOME_W;
  localparam int HALF_W = 32;
  localparam int CREDITS = 4;
  localparam int BUCKET_LSB = HOME_W;
  localparam int BUCKETS = 1 << BUCKET_W;
  localparam int OWNED = 4;
  localparam int OWNED_W = $clog2(OWNED);

  // initialization sweep of both tables
  logic [TABLE_AW-1:0] sweep_addr;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sweep_addr <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == '1)
        init_done <= 1'b1;
    end

  // grant input register, held while an earlier batch is still being picked
  logic              grant_valid;
  logic [HOME_W-1:0] grant_thief;
  logic              batch_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= stl_grant_valid || (grant_valid && !batch_start);
    if (stl_grant_valid)
      grant_thief <= stl_grant_thief;
  end

  // pipeline registers
  logic                s2_valid;
  logic                s2_batch;
  logic                s2_first;
  logic                s2_token;
  logic [CLASS_W-1:0]  s2_class;
  logic [HOME_W-1:0]   s2_owner;
  logic [DESC_W-1:0]   s2_desc;

  logic                batch_active;
  logic [CLASS_W-1:0]  batch_class;
  logic [HOME_W-1:0]   batch_thief;
  logic [3:0]          batch_picks;
  logic                batch_started;

  logic [2:0]          credits;
  logic [CLASSES-1:0]  blocked;

  logic [1:0]                       head_busy;
  logic [1:0]                       head_known;
  logic [1:0][HOME_W-1:0]           head_thief;
  logic                             flags_batch;

  // stage 1: pick
  logic               batch_mode;
  logic [HOME_W-1:0]  batch_owner;
  logic [CLASS_W-1:0] batch_queue;
  logic               batch_same;
  logic               batch_ours;
  logic               batch_flags_ok;
  logic               batch_hold;
  logic               batch_waited;
  logic               local_would;
  logic               batch_allowed;
  logic               batch_first;
  logic               window_ok;
  logic               credit_ok;
  logic               batch_pick;
  logic               batch_wait;
  logic               batch_token;
  logic [CLASSES-1:0] local_ready;
  logic               local_pick;
  logic [CLASS_W-1:0] local_class;
  logic               s1_valid;
  logic [CLASS_W-1:0] s1_class;
  logic [DESC_W-1:0]  s1_desc;

  assign batch_mode  = batch_active || grant_valid;
  assign batch_start = grant_valid && !batch_active;
  assign batch_queue = batch_active ? batch_class : fullest_class;
  assign batch_first = !(batch_active && batch_started);
  assign batch_owner = batch_active ? batch_thief : grant_thief;

  // The ownership rule is applied to a batch pick here, before it takes the table read, so that
  // a refusal only ends the batch and local issue keeps the cycle. The head's flags do not yet
  // hold the take of a descriptor of the same bucket in stage 2. The batch's own previous pick
  // leaves the flow to the thief. Any other such pick makes the first pick wait one cycle when
  // the flags would let the thief take the flow, since that pick may be refused, and a second
  // time it is refused. The first pick also waits one cycle while stage 2 holds a local pick of
  // its queue and local issue would pick another queue, so that a local refusal cannot flush
  // the batch pick in a cycle that local issue could have used.
  assign batch_same     = s2_valid && head_data[batch_queue][BUCKET_LSB +: BUCKET_W] == s2_desc[BUCKET_LSB +: BUCKET_W];
  assign batch_ours     = s2_batch && !batch_first;
  assign flags_batch    = batch_active;
  assign batch_flags_ok = !head_busy[flags_batch] ||
                          (head_known[flags_batch] && head_thief[flags_batch] == batch_owner);
  assign batch_allowed  = batch_same ? batch_ours : batch_flags_ok;
  assign local_would    = init_done && credit_ok && local_ready != '0 && local_class != batch_queue;
  assign batch_hold     = batch_first && !batch_waited &&
                          ((batch_same && !batch_ours && batch_flags_ok) ||
                           (s2_valid && !s2_batch && s2_class == batch_queue && local_would));

  // A returned credit is spent in the cycle it arrives. The loop from pick to return is
  // then four cycles, which four credits cover at one local issue per cycle.
  assign window_ok = s2_valid ? win_free_count > (WIN_IDX_W+1)'(1) : win_free_count != '0;
  assign credit_ok = credits != '0 || loc_credit_return;

  // The first pick of a batch waits for the head to load or a window entry to free, so
  // that a refusal rewind or a full window does not turn the grant into an empty reply.
  // Later picks never wait, because beats of a batch are in consecutive cycles.
  assign batch_pick  = batch_mode && head_valid[batch_queue] && batch_allowed && !batch_hold && window_ok;
  assign batch_wait  = batch_mode && batch_first &&
                       (head_valid[batch_queue] ? batch_hold || (batch_allowed && !window_ok)
                                                : head_pending[batch_queue]);
  assign batch_token = batch_mode && !batch_pick && !batch_wait && batch_first;

  assign local_ready = head_valid & ~blocked;

  always_comb begin
    local_class = '0;
    for (int c = CLASSES - 1; c >= 0; c--)
      if (local_ready[c])
        local_class = CLASS_W'(c);
  end

  assign local_pick = !batch_pick && init_done && credit_ok && window_ok && local_ready != '0;

  assign s1_valid = batch_pick || local_pick;
  assign s1_class = batch_pick ? batch_queue : local_class;
  assign s1_desc  = head_data[s1_class];

  always_comb
    for (int c = 0; c < CLASSES; c++)
      pop[c] = s1_valid && s1_class == CLASS_W'(c);

  // flow-order tables
  logic [63:0]         d_rd_data;
  logic [63:0]         r_rd_data;
  logic                d_wr_en;
  logic [TABLE_AW-1:0] d_wr_addr;
  logic [63:0]         d_wr_data;
  logic [63:0]         d_wr_mask;
  logic                r_wr_en;
  logic [TABLE_AW-1:0] r_wr_addr;
  logic [63:0]         r_wr_data;
  logic [63:0]         r_wr_mask;

  // stage 2: count, ownership, reservation
  logic [BUCKET_W-1:0] bucket;
  logic                half;
  logic [ENTRY_W-1:0]  d_entry;
  logic [SEQ_W-1:0]    r_entry;
  logic                d_written;
  logic                d_same;
  logic                d_hit;
  logic [HOME_W-1:0]   d_written_owner;
  logic [SEQ_W-1:0]    d_written_seq;
  logic                rt_now_hit;
  logic                rt_prev_hit;
  logic [SEQ_W-1:0]    rt_prev_seq;
  logic [SEQ_W-1:0]    d_seq;
  logic [HOME_W-1:0]   d_owner;
  logic [SEQ_W-1:0]    r_seq;
  logic [SEQ_W-1:0]    next_seq;
  logic                is_head;
  logic                accept;
  logic                taken;
  logic                refuse;
  logic                flush;
  logic [HOME_W-1:0]   new_owner;
  logic [TAG_W-1:0]    tag;

  assign bucket = s2_desc[BUCKET_LSB +: BUCKET_W];
  assign half   = bucket[0];
  assign d_entry = half ? d_rd_data[HALF_W +: ENTRY_W] : d_rd_data[0 +: ENTRY_W];
  assign r_entry = half ? r_rd_data[HALF_W +: SEQ_W] : r_rd_data[0 +: SEQ_W];

  // bypass of writes that the stage 1 read could not see
  assign d_hit      = d_written && d_same;
  assign rt_now_hit = rt_wr_valid && rt_wr_bucket == bucket;

  always_comb begin
    if (d_hit) begin
      d_seq   = d_written_seq;
      d_owner = d_written_owner;
    end else begin
      d_seq   = d_entry[SEQ_W-1:0];
      d_owner = d_entry[OWNER_LSB +: HOME_W];
    end

    if (rt_now_hit)
      r_seq = rt_wr_seq;
    else if (rt_prev_hit)
      r_seq = rt_prev_seq;
    else
      r_seq = r_entry;
  end

  assign is_head   = d_seq == r_seq;

  assign accept    = s2_valid && (is_head || d_owner == s2_owner);
  assign taken     = accept;
  assign refuse    = s2_valid && !accept;
  assign flush     = refuse && s1_valid && s1_class == s2_class;
  assign next_seq  = d_seq + 1'b1;
  assign new_owner = is_head ? s2_owner : d_owner;

  assign tag = {is_head ? WIN_IDX_W'(0) : win_free_index, is_head, d_seq, bucket};

  assign win_reserve        = taken && !is_head;
  assign win_reserve_bucket = bucket;
  assign win_reserve_seq    = d_seq;

  always_comb
    for (int c = 0; c < CLASSES; c++) begin
      commit[c] = taken && s2_class == CLASS_W'(c);
      rewind[c] = refuse && s2_class == CLASS_W'(c);
    end

  // table write ports, owned by the sweep until it ends
  always_comb begin
    if (!init_done) begin
      d_wr_en   = 1'b1;
      d_wr_addr = sweep_addr;
      d_wr_data = '0;
      d_wr_mask = '1;
      r_wr_en   = 1'b1;
      r_wr_addr = sweep_addr;
      r_wr_data = '0;
      r_wr_mask = '1;
    end else begin
      d_wr_en   = taken;
      d_wr_addr = bucket[BUCKET_W-1:1];
      d_wr_data = {2{(HALF_W-ENTRY_W)'(0), new_owner, next_seq}};
      d_wr_mask = half ? {(HALF_W-ENTRY_W)'(0), {ENTRY_W{1'b1}}, HALF_W'(0)}
                       : {HALF_W'(0), (HALF_W-ENTRY_W)'(0), {ENTRY_W{1'b1}}};
      r_wr_en   = rt_wr_valid;
      r_wr_addr = rt_wr_bucket[BUCKET_W-1:1];
      r_wr_data = {2{(HALF_W-SEQ_W)'(0), rt_wr_seq}};
      r_wr_mask = rt_wr_bucket[0] ? {(HALF_W-SEQ_W)'(0), {SEQ_W{1'b1}}, HALF_W'(0)}
                                  : {HALF_W'(0), (HALF_W-SEQ_W)'(0), {SEQ_W{1'b1}}};
    end
  end

  wss_sram_128x64 u_table_d (
    .clk          (clk),
    .rd_en        (s1_valid),
    .rd_addr      (s1_desc[BUCKET_LSB+1 +: TABLE_AW]),
    .rd_data      (d_rd_data),
    .wr_en        (d_wr_en),
    .wr_addr      (d_wr_addr),
    .wr_data      (d_wr_data),
    .wr_mask      (d_wr_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  wss_sram_128x64 u_table_r (
    .clk          (clk),
    .rd_en        (s1_valid),
    .rd_addr      (s1_desc[BUCKET_LSB+1 +: TABLE_AW]),
    .rd_data      (r_rd_data),
    .wr_en        (r_wr_en),
    .wr_addr      (r_wr_addr),
    .wr_data      (r_wr_data),
    .wr_mask      (r_wr_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // The bucket matches of the next stage 2 are compared here in stage 1, to keep the
  // comparators off the path from the table read to the ownership check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_written   <= 1'b0;
      rt_prev_hit <= 1'b0;
    end else begin
      d_written   <= taken;
      rt_prev_hit <= rt_wr_valid && rt_wr_bucket == s1_desc[BUCKET_LSB +: BUCKET_W];
    end
    d_same          <= s1_desc[BUCKET_LSB +: BUCKET_W] == bucket;
    d_written_owner <= new_owner;
    d_written_seq   <= next_seq;
    rt_prev_seq     <= rt_wr_seq;
  end

  // stage 1 to stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_token <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !flush;
      s2_token <= batch_token;
    end
    s2_batch    <= batch_pick;
    s2_first    <= batch_first;
    s2_class    <= s1_class;
    s2_owner    <= batch_pick ? batch_owner : cfg_cluster_id;
    if (s1_valid)
      s2_desc <= s1_desc;
  end

  // batch state
  logic       batch_kept;
  logic [3:0] picks_now;

  assign batch_kept   = batch_pick && !flush;
  assign picks_now    = batch_active ? batch_picks : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_active  <= 1'b0;
      batch_started <= 1'b0;
      batch_waited  <= 1'b0;
      batch_picks   <= '0;
    end else begin
      batch_active  <= batch_mode &&
                       (batch_wait || (batch_pick && flush) ||
                        (batch_kept && picks_now != 4'(BATCH_MAX - 1)));
      batch_started <= !batch_first || batch_kept;
      batch_waited  <= batch_wait && (batch_waited || batch_hold);
      batch_picks   <= picks_now + 4'(batch_kept);
    end
    if (batch_start) begin
      batch_class <= fullest_class;
      batch_thief <= grant_thief;
    end
  end

  // dispatcher credits
  always_ff @(posedge clk)
    if (!rst_n)
      credits <= 3'(CREDITS);
    else
      credits <= credits - 3'(local_pick) + 3'(local_pick && flush) + 3'(refuse) + 3'(loc_credit_return);

  // blocked queues and their wake-up
  logic [CLASSES-1:0][BUCKET_W-1:0] blocked_bucket;
  logic [CLASSES-1:0][SEQ_W-1:0]    blocked_seq;

  always_ff @(posedge clk)
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n)
        blocked[c] <= 1'b0;
      else if (refuse && s2_class == CLASS_W'(c))
        blocked[c] <= 1'b1;
      else if (rt_wr_valid && rt_wr_bucket == blocked_bucket[c] && rt_wr_seq == blocked_seq[c])
        blocked[c] <= 1'b0;

      // captured in every cycle until the queue blocks, to keep the refusal off a wide load enable
      if (!blocked[c]) begin
        blocked_bucket[c] <= bucket;
        blocked_seq[c]    <= d_seq;
      end
    end

  // in-flight flag of every bucket, set by each take and cleared by the retire that leaves
  // no work of the bucket in flight, so that it equals D's sequence differing from R's; the
  // flags clear during the sweep
  logic [BUCKETS-1:0] busy;
  logic               retire_idle;
  logic [15:0]        set_high;
  logic [15:0]        set_low;
  logic [15:0]        clear_high;
  logic [15:0]        clear_low;

  assign retire_idle = rt_wr_valid && rt_wr_last;

  always_comb
    for (int k = 0; k < 16; k++) begin
      set_high[k]   = taken && bucket[7:4] == 4'(k);
      set_low[k]    = bucket[3:0] == 4'(k);
      clear_high[k] = !init_done || (retire_idle && rt_wr_bucket[7:4] == 4'(k));
      clear_low[k]  = !init_done || rt_wr_bucket[3:0] == 4'(k);
    end

  always_ff @(posedge clk)
    for (int b = 0; b < BUCKETS; b++)
      busy[b] <= (set_high[b / 16] && set_low[b % 16]) ||
                 (busy[b] && !(clear_high[b / 16] && clear_low[b % 16]));

  // Owners of the flows that thieves took at their head, kept until the flow has no work in
  // flight. An entry is made free first, else the oldest is replaced, and a flow whose entry
  // was replaced is refused to every thief until its work has retired.
  logic [OWNED-1:0]               owned_valid;
  logic [OWNED-1:0][BUCKET_W-1:0] owned_bucket;
  logic [OWNED-1:0][HOME_W-1:0]   owned_thief;
  logic [OWNED_W-1:0]             owned_oldest;
  logic [OWNED-1:0]               owned_match;
  logic                           owned_free;
  logic [OWNED_W-1:0]             owned_slot;
  logic [OWNED-1:0]               owned_write;
  logic                           head_take;

  assign head_take = taken && is_head;

  always_comb begin
    owned_free = 1'b0;
    owned_slot = owned_oldest;
    for (int e = OWNED - 1; e >= 0; e--)
      if (!owned_valid[e]) begin
        owned_free = 1'b1;
        owned_slot = OWNED_W'(e);
      end
    for (int e = 0; e < OWNED; e++)
      owned_match[e] = owned_valid[e] && owned_bucket[e] == bucket;
    for (int e = 0; e < OWNED; e++)
      owned_write[e] = head_take && s2_batch && (owned_match == '0 ? owned_slot == OWNED_W'(e) : owned_match[e]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_valid  <= '0;
      owned_oldest <= '0;
    end else begin
      for (int e = 0; e < OWNED; e++)
        if (owned_write[e])
          owned_valid[e] <= 1'b1;
        else if ((head_take && owned_match[e]) ||
                 (retire_idle && owned_valid[e] && owned_bucket[e] == rt_wr_bucket))
          owned_valid[e] <= 1'b0;
      if (head_take && s2_batch && owned_match == '0 && !owned_free)
        owned_oldest <= owned_oldest + 1'b1;
    end
    for (int e = 0; e < OWNED; e++)
      if (owned_write[e]) begin
        owned_bucket[e] <= bucket;
        owned_thief[e]  <= s2_owner;
      end
  end

  // Flags of the head that a batch meets in the next cycle, with this cycle's take and retire:
  // the fullest queue's for a new grant, the batch queue's for a batch under way.
  logic [1:0][CLASS_W-1:0]  flags_class;
  logic [1:0][BUCKET_W-1:0] flags_bucket;
  logic [1:0]               flags_take;
  logic [1:0]               flags_busy;
  logic [1:0]               flags_known;
  logic [1:0][HOME_W-1:0]   flags_thief;

  assign flags_class[0] = fullest_next;
  assign flags_class[1] = batch_start ? fullest_class : batch_class;

  always_comb
    for (int k = 0; k < 2; k++) begin
      flags_bucket[k] = head_next_bucket[flags_class[k]];
      flags_take[k]   = taken && bucket == flags_bucket[k];
      flags_busy[k]   = flags_take[k] ||
                        (busy[flags_bucket[k]] && !(retire_idle && rt_wr_bucket == flags_bucket[k]));
      flags_known[k]  = 1'b0;
      flags_thief[k]  = '0;
      for (int e = 0; e < OWNED; e++)
        if (owned_valid[e] && owned_bucket[e] == flags_bucket[k]) begin
          flags_known[k] = 1'b1;
          flags_thief[k] = flags_thief[k] | owned_thief[e];
        end
      if (flags_take[k] && is_head) begin
        flags_known[k] = s2_batch;
        flags_thief[k] = s2_owner;
      end
    end

  always_ff @(posedge clk) begin
    head_busy  <= flags_busy;
    head_known <= flags_known;
    head_thief <= flags_thief;
  end

  // stage 3: local register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_valid  <= 1'b0;
      ev_refused <= 1'b0;
    end else begin
      loc_valid  <= accept && !s2_batch;
      ev_refused <= refuse;
    end
    if (s2_valid) begin
      loc_desc <= s2_desc;
      loc_tag  <= tag;
    end
  end

  // stage 3: batch register, then the batch output register
  logic              b3_valid;
  logic              b3_empty;
  logic [DESC_W-1:0] b3_desc;
  logic [TAG_W-1:0]  b3_tag;
  logic              batch_next;

  // a beat is the last one unless stage 2 holds the next descriptor of the same batch
  assign batch_next = s2_valid && s2_batch && !s2_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid       <= 1'b0;
      b3_empty       <= 1'b0;
      stl_bout_valid <= 1'b0;
      stl_bout_last  <= 1'b0;
      stl_bout_empty <= 1'b0;
      ev_batch_desc  <= 1'b0;
    end else begin
      b3_valid       <= (s2_valid && s2_batch) || s2_token;
      b3_empty       <= !(s2_valid && s2_batch);
      stl_bout_valid <= b3_valid;
      stl_bout_last  <= b3_valid && (b3_empty || !batch_next);
      stl_bout_empty <= b3_valid && b3_empty;
      ev_batch_desc  <= b3_valid && !b3_empty;
    end
    if (s2_valid && s2_batch) begin
      b3_desc <= s2_desc;
      b3_tag  <= tag;
    end
    if (b3_valid) begin
      stl_bout_data <= b3_desc;
      stl_bout_tag  <= b3_tag;
    end
  end

  // The invariants hold from the first reset on. Before it the state is whatever the simulator
  // starts with, and a reset synchronizer without a reset of its own can release rst_n before
  // any reset has reached this block. This flag feeds the assertions only, so synthesis drops it
  // with them.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Shadows of the tables' sequences, for the assertions alone: every in-flight flag must equal
  // D differing from R, and a kept owner must be D's owner while the flow has work in flight.
  // The flags have no reset and clear during the sweep, so the check starts when the sweep ends.
  logic [BUCKETS-1:0][SEQ_W-1:0] shadow_d;
  logic [BUCKETS-1:0][SEQ_W-1:0] shadow_r;

  always_ff @(posedge clk)
    if (!rst_n) begin
      shadow_d <= '0;
      shadow_r <= '0;
    end else begin
      if (taken)
        shadow_d[bucket] <= next_seq;
      if (rt_wr_valid)
        shadow_r[rt_wr_bucket] <= rt_wr_seq;
    end

  always_ff @(posedge clk)
    if (rst_n && reset_seen && init_done) begin
      for (int b = 0; b < BUCKETS; b++)
        assert (busy[b] == (shadow_d[b] != shadow_r[b]));
      for (int e = 0; e < OWNED; e++)
        assert (!(s2_valid && owned_match[e] && !is_head && owned_thief[e] != d_owner));
    end

  // invariants
  always_ff @(posedge clk)
    if (rst_n && reset_seen) begin
      assert (credits <= 3'(CREDITS));
      assert (!(stl_grant_valid && (grant_valid || batch_active)));
      assert (!(s2_valid && s2_batch && s2_token));
      assert (init_done || !(s1_valid || rt_wr_valid || loc_credit_return));
      assert (!win_reserve || win_free_count != '0);
      assert ((pop & ~head_valid) == '0);
      assert (!(refuse && blocked[s2_class]));
      assert (!(s2_valid && s2_batch && !accept));
      assert (!(batch_pick && flush && local_would));
    end

endmodule
