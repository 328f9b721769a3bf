module wss_queues
  import wss_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               init_done,

  input  logic [DESC_W-1:0]                  in_desc_data,
  input  logic                               in_desc_valid,
  output logic                               in_desc_ready,

  input  logic [QUEUE_COUNT_W-1:0]           cfg_steal_low,
  input  logic [QUEUE_COUNT_W-1:0]           cfg_steal_high,

  input  logic [CLASSES-1:0]                 pop,
  input  logic [CLASSES-1:0]                 commit,
  input  logic [CLASSES-1:0]                 rewind,
  output logic [CLASSES-1:0]                 head_valid,
  output logic [CLASSES-1:0]                 head_pending,
  output logic [CLASSES-1:0][BUCKET_W-1:0]   head_next_bucket,
  output logic [CLASSES-1:0][DESC_W-1:0]     head_data,
  output logic [CLASS_W-1:0]                 fullest_class,
  output logic [CLASS_W-1:0]                 fullest_next,

  output logic [QUEUE_COUNT_W-1:0]           queued_total,
  output logic [1:0]                         stl_load,

  input  logic                               bist_active,
  input  logic                               bist_rd_en,
  input  logic                               bist_wr_en,
  input  logic [6:0]                         bist_addr,
  input  logic                               bist_data,
  input  logic                               bist_compare,
  input  logic                               bist_expect,
  input  logic                               bist_clear,
  output logic [CLASSES-1:0]                 bist_fail
);

  // intake input register
  logic              in_valid;
  logic [DESC_W-1:0] in_data;
  logic [CLASS_W-1:0] in_class;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= in_desc_valid && in_desc_ready;
    if (in_desc_valid && in_desc_ready)
      in_data <= in_desc_data;
  end

  assign in_class = in_data[CLASS_LSB +: CLASS_W];

  // class queues
  logic [CLASSES-1:0][QUEUE_PTR_W:0] count;

  for (genvar c = 0; c < CLASSES; c++) begin : g_queue
    wss_class_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .wr_valid     (in_valid && in_class == CLASS_W'(c)),
      .wr_data      (in_data),
      .pop          (pop[c]),
      .commit       (commit[c]),
      .rewind       (rewind[c]),
      .head_valid   (head_valid[c]),
      .head_pending (head_pending[c]),
      .head_next_bucket (head_next_bucket[c]),
      .head_data    (head_data[c]),
      .count        (count[c]),
      .bist_active  (bist_active),
      .bist_rd_en   (bist_rd_en),
      .bist_wr_en   (bist_wr_en),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[c])
    );
  end

  // intake ready
  // A transfer accepted now is written two cycles later, after the one in the input
  // register and a possible one in this cycle, so every queue keeps room for three.
  logic ready_next;

  always_comb begin
    ready_next = init_done;
    for (int c = 0; c < CLASSES; c++) begin
      if (count[c] + (QUEUE_PTR_W+1)'(in_valid && in_class == CLASS_W'(c))
                   + (QUEUE_PTR_W+1)'(in_desc_ready) > (QUEUE_PTR_W+1)'(QUEUE_DEPTH - 1))
        ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      in_desc_ready <= 1'b0;
    else
      in_desc_ready <= ready_next;

  // queued total and load level
  logic [QUEUE_COUNT_W-1:0] total_next;

  always_comb begin
    total_next = '0;
    for (int c = 0; c < CLASSES; c++)
      total_next = total_next + QUEUE_COUNT_W'(count[c]);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      queued_total <= '0;
      stl_load     <= 2'd0;
    end else begin
      queued_total <= total_next;
      if (queued_total == '0)
        stl_load <= 2'd0;
      else if (queued_total < cfg_steal_low)
        stl_load <= 2'd1;
      else if (queued_total < cfg_steal_high)
        stl_load <= 2'd2;
      else
        stl_load <= 2'd3;
    end

  // fullest queue for a batch, lower class on a tie
  logic [CLASS_W-1:0]   pick_low, pick_high;
  logic [QUEUE_PTR_W:0] count_low, count_high;

  always_comb begin
    pick_low   = (count[1] > count[0]) ? 2'd1 : 2'd0;
    count_low  = (count[1] > count[0]) ? count[1] : count[0];
    pick_high  = (count[3] > count[2]) ? 2'd3 : 2'd2;
    count_high = (count[3] > count[2]) ? count[3] : count[2];
  end

  assign fullest_next = (count_high > count_low) ? pick_high : pick_low;

  always_ff @(posedge clk)
    if (!rst_n)
      fullest_class <= '0;
    else
      fullest_class <= fullest_next;

endmodule
