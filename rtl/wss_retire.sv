module wss_retire
  import wss_pkg::*;
#(
  parameter int WINDOW_SIZE = WINDOW
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        init_done,

  input  logic [PORTS-1:0]            cpl_valid,
  input  logic [PORTS-1:0][TAG_W-1:0] cpl_tag,
  input  logic [PORTS-1:0][CPL_W-1:0] cpl_data,
  output logic [PORTS-1:0]            cpl_take,

  input  logic                        cx_in_valid,
  output logic                        cx_in_ready,
  input  logic [TAG_W-1:0]            cx_in_tag,
  input  logic [CPL_W-1:0]            cx_in_data,

  output logic [WIN_IDX_W:0]          win_free_count,
  output logic [WIN_IDX_W-1:0]        win_free_index,
  input  logic                        win_reserve,
  input  logic [BUCKET_W-1:0]         win_reserve_bucket,
  input  logic [SEQ_W-1:0]            win_reserve_seq,

  output logic                        rt_wr_valid,
  output logic [BUCKET_W-1:0]         rt_wr_bucket,
  output logic [SEQ_W-1:0]            rt_wr_seq,
  output logic                        rt_wr_last,

  output logic                        egr_valid,
  output logic [EGR_W-1:0]            egr_data,
  input  logic                        egr_ready,

  output logic                        ev_egress
);

  localparam int SOURCES = PORTS + 1;
  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int KEY_W = BUCKET_W + SEQ_W;
  localparam int HEAD_DEPTH = 4;
  localparam int HEAD_PTR_W = $clog2(HEAD_DEPTH);
  localparam int EGRESS_DEPTH = 1;
  localparam int FREE_PTR_W = $clog2(WINDOW_SIZE);

  // crossbar input
  logic             cx_valid;
  logic [TAG_W-1:0] cx_tag;
  logic [CPL_W-1:0] cx_data;
  logic             cx_pop;

  wss_input_buffer #(
    .WIDTH (TAG_W + CPL_W)
  ) u_cx_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (init_done),
    .in_valid  (cx_in_valid),
    .in_ready  (cx_in_ready),
    .in_data   ({cx_in_tag, cx_in_data}),
    .out_valid (cx_valid),
    .out_data  ({cx_tag, cx_data}),
    .out_pop   (cx_pop)
  );

  // completion arbitration: each cycle one head completion and one other completion, from
  // different sources, so that a completion that only fills its window entry does not cost the
  // retire slot the head completion that could retire in its place
  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0][TAG_W-1:0] source_tag;
  logic [SOURCES-1:0][CPL_W-1:0] source_data;
  logic [SOURCES-1:0]            fill_request;
  logic [SOURCES-1:0]            fill_grant;
  logic [SOURCE_W-1:0]           fill_pointer;
  logic [SOURCES-1:0]            head_request;
  logic [SOURCES-1:0]            head_grant;
  logic [SOURCE_W-1:0]           head_pointer;
  logic [SOURCES-1:0]            source_grant;
  logic                          head_room;
  logic [SOURCES-1:0]            source_head_bits;
  logic                          head_pop;

  // fill arrival register: completions that are not head completions. The tag is reset with
  // arrival_valid: its window index reaches the next state of retire_valid (through
  // arrival_ready), and in the gates that synthesis builds from it a four-state simulation does
  // not see arrival_valid's mask.
  logic             arrival_valid;
  logic [TAG_W-1:0] arrival_tag;
  logic [CPL_W-1:0] arrival_data;

  // head arrival register
  logic                head_arrival_valid;
  logic [BUCKET_W-1:0] head_arrival_bucket;
  logic [SEQ_W-1:0]    head_arrival_seq;
  logic [CPL_W-1:0]    head_arrival_data;
  logic                head_arrival_take;

  logic [HEAD_PTR_W:0] head_write_ptr;
  logic [HEAD_PTR_W:0] head_read_ptr;
  logic [HEAD_PTR_W:0] head_count;
  logic [HEAD_PTR_W:0] head_load;
  logic [HEAD_PTR_W:0] head_load_next;
  logic                source_head;

  assign source_valid = {cx_valid, cpl_valid};
  assign source_tag   = {cx_tag, cpl_tag};
  assign source_data  = {cx_data, cpl_data};

  assign head_count = head_write_ptr - head_read_ptr;

  for (genvar s = 0; s < SOURCES; s++) begin : g_request
    assign source_head_bits[s] = source_tag[s][TAG_HEAD_BIT];
    assign fill_request[s]     = source_valid[s] & ~source_head_bits[s];
    assign head_request[s]     = source_valid[s] & source_head_bits[s] & head_room;
  end

  // round robin from the pointer, for each lane
  function automatic logic [SOURCES-1:0] round_robin(input logic [SOURCES-1:0] request,
                                                      input logic [SOURCE_W-1:0] pointer);
    logic found;
    found       = 1'b0;
    round_robin = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (!found && i >= int'(pointer) && request[i]) begin
        found          = 1'b1;
        round_robin[i] = 1'b1;
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (!found && i < int'(pointer) && request[i]) begin
        found          = 1'b1;
        round_robin[i] = 1'b1;
      end
    end
  endfunction

  assign fill_grant   = round_robin(fill_request, fill_pointer);
  assign head_grant   = round_robin(head_request, head_pointer);
  assign source_grant = fill_grant | head_grant;

  assign cpl_take = source_grant[PORTS-1:0];
  assign cx_pop   = source_grant[PORTS];

  // head completions in the queue or in the head arrival register; a head completion is taken
  // only while this leaves the queue room for it
  assign source_head    = head_grant != '0;
  assign head_load_next = head_load + (HEAD_PTR_W + 1)'(source_head) - (HEAD_PTR_W + 1)'(head_pop)
                          - (HEAD_PTR_W + 1)'(head_arrival_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_load <= '0;
      head_room <= 1'b1;
    end else begin
      head_load <= head_load_next;
      head_room <= head_load_next < (HEAD_PTR_W + 1)'(HEAD_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer       <= '0;
      head_pointer       <= '0;
      arrival_valid      <= 1'b0;
      arrival_tag        <= '0;
      head_arrival_valid <= 1'b0;
    end else begin
      arrival_valid      <= fill_grant != '0;
      head_arrival_valid <= head_grant != '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (fill_grant[s]) begin
          fill_pointer <= SOURCE_W'((s + 1) % SOURCES);
          arrival_tag  <= source_tag[s];
        end
        if (head_grant[s]) begin
          head_pointer <= SOURCE_W'((s + 1) % SOURCES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (fill_grant[s]) begin
        arrival_data <= source_data[s];
      end
      if (head_grant[s]) begin
        head_arrival_bucket <= source_tag[s][BUCKET_W-1:0];
        head_arrival_seq    <= source_tag[s][TAG_SEQ_LSB +: SEQ_W];
        head_arrival_data   <= source_data[s];
      end
    end
  end

  // arrival register
  logic [BUCKET_W-1:0]  arrival_bucket;
  logic [SEQ_W-1:0]     arrival_seq;
  logic [WIN_IDX_W-1:0] arrival_index;
  logic                 arrival_fill;

  assign arrival_bucket = arrival_tag[BUCKET_W-1:0];
  assign arrival_seq    = arrival_tag[TAG_SEQ_LSB +: SEQ_W];
  assign arrival_index  = arrival_tag[TAG_WIN_LSB +: WIN_IDX_W];
  assign arrival_fill   = arrival_valid;

  // head completions waiting for the retire slot
  logic [KEY_W+CPL_W-1:0] head_entry [HEAD_DEPTH];
  logic                   head_push;
  logic                   head_valid;
  logic [BUCKET_W-1:0]    head_bucket;
  logic [SEQ_W-1:0]       head_seq;
  logic [CPL_W-1:0]       head_data;

  // a head completion that does not take the retire slot from its arrival register waits here
  assign head_push  = head_arrival_valid & ~head_arrival_take;
  assign head_valid = head_count != '0;
  assign {head_bucket, head_seq, head_data} = head_entry[head_read_ptr[HEAD_PTR_W-1:0]];

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic                   gated_clk;
    logic [KEY_W+CPL_W-1:0] value;

    assign head_entry[i] = value;

    wss_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (head_push & (head_write_ptr[HEAD_PTR_W-1:0] == HEAD_PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {head_arrival_bucket, head_arrival_seq, head_arrival_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write_ptr <= '0;
      head_read_ptr  <= '0;
    end else begin
      if (head_push) begin
        head_write_ptr <= head_write_ptr + 1'b1;
      end
      if (head_pop) begin
        head_read_ptr <= head_read_ptr + 1'b1;
      end
    end
  end

  // retire register
  logic                retire_valid;
  logic                retire_fire;
  logic                retire_slot;
  logic [1:0]          egress_occupancy;
  logic [BUCKET_W-1:0] retire_bucket;
  logic [SEQ_W-1:0]    retire_seq;
  logic [SEQ_W-1:0]    retire_next;
  logic [CPL_W-1:0]    retire_data;

  // the previous retire, for the reservation made in the same cycle
  logic                previous_valid;
  logic [BUCKET_W-1:0] previous_bucket;
  logic [SEQ_W-1:0]    previous_next;

  // reservation register; the entry is written one cycle after stage 2
  logic                 reserve_valid;
  logic [WIN_IDX_W-1:0] reserve_index;
  logic [BUCKET_W-1:0]  reserve_bucket;
  logic [SEQ_W-1:0]     reserve_seq;
  logic                 reserve_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      reserve_valid  <= win_reserve;
      previous_valid <= retire_fire;
    end
    reserve_index   <= win_free_index;
    reserve_bucket  <= win_reserve_bucket;
    reserve_seq     <= win_reserve_seq;
    previous_bucket <= retire_bucket;
    previous_next   <= retire_next;
  end

  assign reserve_ready = reserve_valid &
                         ((previous_valid & ({previous_bucket, previous_next} == {reserve_bucket, reserve_seq})) |
                          (retire_fire & ({retire_bucket, retire_next} == {reserve_bucket, reserve_seq})));

  // reorder window
  logic [WINDOW_SIZE-1:0]  entry_reserved;
  logic [WINDOW_SIZE-1:0]  entry_arrived;
  logic [WINDOW_SIZE-1:0]  entry_ready;
  logic [KEY_W-1:0]        entry_key [WINDOW_SIZE];
  logic [CPL_W-1:0]        entry_data [WINDOW_SIZE];
  logic [WINDOW_SIZE-1:0]  entry_write;
  logic [WINDOW_SIZE-1:0]  entry_arriving;
  logic [WINDOW_SIZE-1:0]  entry_match;
  logic [WINDOW_SIZE-1:0]  entry_direct;
  logic [WINDOW_SIZE-1:0]  entry_pending;
  logic [WINDOW_SIZE-1:0]  pending_first;
  logic [WINDOW_SIZE-1:0]  pending_pick;
  logic                    pending_valid;
  logic [WINDOW_SIZE-1:0]  entry_select;
  logic [WINDOW_SIZE-1:0]  window_select;
  logic [WINDOW_SIZE-1:0]  ready_select;

  for (genvar e = 0; e < WINDOW_SIZE; e++) begin : g_window
    logic             key_clk;
    logic             data_clk;
    logic [KEY_W-1:0] key;
    logic [CPL_W-1:0] data;

    assign entry_key[e]  = key;
    assign entry_data[e] = data;

    assign entry_write[e]    = reserve_valid & (reserve_index == WIN_IDX_W'(e));
    assign entry_arriving[e] = arrival_fill & (arrival_index == WIN_IDX_W'(e));
    assign entry_match[e]    = retire_fire & entry_reserved[e] & (entry_key[e] == {retire_bucket, retire_next});
    assign entry_direct[e]   = entry_match[e] & (entry_arrived[e] | entry_arriving[e]);
    assign entry_pending[e]  = entry_ready[e] & entry_arrived[e];

    wss_clock_gate u_key_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    wss_clock_gate u_data_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_arriving[e]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= {reserve_bucket, reserve_seq};
    end

    always_ff @(posedge data_clk) begin
      data <= arrival_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_reserved[e] <= 1'b0;
        entry_arrived[e]  <= 1'b0;
        entry_ready[e]    <= 1'b0;
      end else if (entry_write[e]) begin
        entry_reserved[e] <= 1'b1;
        entry_arrived[e]  <= 1'b0;
        entry_ready[e]    <= reserve_ready;
      end else if (entry_select[e]) begin
        entry_reserved[e] <= 1'b0;
        entry_arrived[e]  <= 1'b0;
        entry_ready[e]    <= 1'b0;
      end else begin
        if (entry_arriving[e]) begin
          entry_arrived[e] <= 1'b1;
        end
        if (entry_match[e]) begin
          entry_ready[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic found;
    found         = 1'b0;
    pending_first = '0;
    for (int e = 0; e < WINDOW_SIZE; e++) begin
      if (!found && entry_pending[e] && !pending_pick[e]) begin
        found            = 1'b1;
        pending_first[e] = 1'b1;
      end
    end
  end

  // retire slot: chain from this retire, then a waiting chain, then an arriving completion whose
  // entry is marked to retire on arrival, then a waiting head completion, then an arriving one
  logic             take_direct;
  logic             take_pending;
  logic             take_ready;
  logic             take_head;
  logic             arrival_ready;
  logic             direct_arrival;
  logic             direct_any;
  logic [KEY_W-1:0] window_key;
  logic [CPL_W-1:0] window_data;

  // The word in the retire register retires (writes R, searches, enters the egress stage) only
  // while at most one word is ahead of it, so a retired word is always among the next two sent.
  assign retire_fire    = retire_valid & (egress_occupancy <= 2'd1);
  assign retire_slot    = ~retire_valid | retire_fire;
  assign direct_any     = entry_direct != '0;
  assign arrival_ready     = (entry_arriving & entry_ready) != '0;
  assign take_direct       = retire_slot & direct_any;
  assign take_pending      = retire_slot & ~direct_any & pending_valid;
  assign take_ready        = retire_slot & ~direct_any & ~pending_valid & arrival_ready;
  assign take_head         = retire_slot & ~direct_any & ~pending_valid & ~arrival_ready & head_valid;
  assign head_arrival_take = retire_slot & ~direct_any & ~pending_valid & ~arrival_ready & ~head_valid &
                             head_arrival_valid;
  assign head_pop          = take_head;
  assign direct_arrival    = (entry_direct & entry_arriving) != '0;

  // A waiting chain is picked one cycle ahead, so that the priority search stays off the retire path.
  // The picked entry stays pending until it retires, because only this path selects a pending entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_pick  <= '0;
      pending_valid <= 1'b0;
    end else if (take_pending | ~pending_valid) begin
      pending_pick  <= pending_first;
      pending_valid <= pending_first != '0;
    end
  end

  // the data mux does not wait for the slot check
  assign window_select = entry_direct | (pending_pick & {WINDOW_SIZE{~direct_any}});
  assign ready_select  = entry_arriving & entry_ready & {WINDOW_SIZE{take_ready}};
  assign entry_select  = (window_select & {WINDOW_SIZE{retire_slot}}) | ready_select;

  always_comb begin
    window_key  = '0;
    window_data = '0;
    for (int e = 0; e < WINDOW_SIZE; e++) begin
      window_key  = window_key | (entry_key[e] & {KEY_W{pending_pick[e]}});
      window_data = window_data | (entry_data[e] & {CPL_W{window_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= take_direct | take_pending | take_ready | take_head | head_arrival_take |
                      (retire_valid & ~retire_fire);
    end
    if (take_direct) begin
      retire_seq  <= retire_next;
      retire_next <= retire_next + 1'b1;
      retire_data <= direct_arrival ? arrival_data : window_data;
    end else if (take_pending) begin
      retire_bucket <= window_key[KEY_W-1 -: BUCKET_W];
      retire_seq    <= window_key[SEQ_W-1:0];
      retire_next   <= window_key[SEQ_W-1:0] + 1'b1;
      retire_data   <= window_data;
    end else if (take_ready) begin
      retire_bucket <= arrival_bucket;
      retire_seq    <= arrival_seq;
      retire_next   <= arrival_seq + 1'b1;
      retire_data   <= arrival_data;
    end else if (take_head) begin
      retire_bucket <= head_bucket;
      retire_seq    <= head_seq;
      retire_next   <= head_seq + 1'b1;
      retire_data   <= head_data;
    end else if (head_arrival_take) begin
      retire_bucket <= head_arrival_bucket;
      retire_seq    <= head_arrival_seq;
      retire_next   <= head_arrival_seq + 1'b1;
      retire_data   <= head_arrival_data;
    end
  end

  assign rt_wr_valid  = retire_fire;
  assign rt_wr_bucket = retire_bucket;
  assign rt_wr_seq    = retire_next;

  // the retire leaves its flow with no work in flight when no window entry waits on (b, s + 1)
  assign rt_wr_last   = entry_match == '0 &&
                        !(reserve_valid && {reserve_bucket, reserve_seq} == {retire_bucket, retire_next});

  // free list of window entries
  logic                 freed_valid;
  logic [WIN_IDX_W-1:0] freed_index;
  logic [WIN_IDX_W-1:0] free_list [WINDOW_SIZE];
  logic [FREE_PTR_W-1:0] free_write_ptr;
  logic [FREE_PTR_W-1:0] free_read_ptr;
  logic                 free_list_valid;
  logic                 free_to_head;
  logic [WIN_IDX_W:0]   count_keep;
  logic [WIN_IDX_W:0]   count_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= take_direct | take_pending | take_ready;
    end
    for (int e = 0; e < WINDOW_SIZE; e++) begin
      if (entry_select[e]) begin
        freed_index <= WIN_IDX_W'(e);
      end
    end
  end

  // win_reserve comes late from issue stage 2, so it only selects between precomputed values
  assign free_list_valid = win_free_count > (WIN_IDX_W + 1)'(1);
  assign free_to_head    = freed_valid & ~free_list_valid & (win_reserve | (win_free_count == '0));
  assign count_keep      = win_free_count + (WIN_IDX_W + 1)'(freed_valid);
  assign count_take      = count_keep - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_free_count <= (WIN_IDX_W + 1)'(WINDOW_SIZE);
      win_free_index <= '0;
      free_write_ptr <= FREE_PTR_W'(WINDOW_SIZE - 1);
      free_read_ptr  <= '0;
      for (int i = 0; i < WINDOW_SIZE; i++) begin
        free_list[i] <= WIN_IDX_W'((i + 1) % WINDOW_SIZE);
      end
    end else begin
      win_free_count <= win_reserve ? count_take : count_keep;
      if (free_to_head) begin
        win_free_index <= freed_index;
      end else if (win_reserve & free_list_valid) begin
        win_free_index <= free_list[free_read_ptr];
      end
      if (win_reserve & free_list_valid) begin
        free_read_ptr <= (free_read_ptr == FREE_PTR_W'(WINDOW_SIZE - 1)) ? '0 : free_read_ptr + 1'b1;
      end
      if (freed_valid & ~free_to_head) begin
        free_list[free_write_ptr] <= freed_index;
        free_write_ptr            <= (free_write_ptr == FREE_PTR_W'(WINDOW_SIZE - 1)) ? '0 : free_write_ptr + 1'b1;
      end
    end
  end

  // egress port
  wss_output_buffer #(
    .WIDTH (EGR_W),
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (retire_fire),
    .in_data   ({retire_seq, retire_bucket, retire_data}),
    .occupancy (egress_occupancy),
    .out_valid (egr_valid),
    .out_data  (egr_data),
    .out_ready (egr_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_egress <= 1'b0;
    end else begin
      ev_egress <= egr_valid & egr_ready;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!win_reserve || win_free_count != '0);
      assert (!reserve_valid || (entry_write & entry_reserved) == '0);
      assert (!arrival_fill || (entry_arriving & entry_reserved & ~entry_arrived) != '0);
      assert ((entry_match & (entry_match - 1'b1)) == '0);
      assert ((entry_select & (entry_select - 1'b1)) == '0);
      assert ((fill_grant & (fill_grant - 1'b1)) == '0);
      assert ((head_grant & (head_grant - 1'b1)) == '0);
      assert ((fill_grant & head_grant) == '0);
      assert (!head_push || head_count != (HEAD_PTR_W + 1)'(HEAD_DEPTH));
      assert ((pending_pick & ~entry_pending) == '0);
      assert (head_load == head_count + (HEAD_PTR_W + 1)'(head_arrival_valid));
      assert (!arrival_ready || (entry_arriving & entry_ready & ~entry_match) != '0);
    end
  end

endmodule
