module wss_cluster
  import wss_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic [HOME_W-1:0]        cfg_cluster_id,
  input  logic                     cfg_steal_en,
  input  logic [QUEUE_COUNT_W-1:0] cfg_steal_low,
  input  logic [QUEUE_COUNT_W-1:0] cfg_steal_high,
  input  logic [2:0]               sts_sel,
  output logic [STS_W-1:0]         sts_data,
  output logic                     sts_init_done,

  input  logic [DESC_W-1:0]        in_desc_data,
  input  logic                     in_desc_valid,
  output logic                     in_desc_ready,

  output logic [PORTS*DESC_W-1:0]  pp_desc_data,
  output logic [PORTS-1:0]         pp_desc_valid,
  input  logic [PORTS-1:0]         pp_desc_ready,
  input  logic [PORTS*CPL_W-1:0]   pp_cpl_data,
  input  logic [PORTS-1:0]         pp_cpl_valid,
  output logic [PORTS-1:0]         pp_cpl_ready,

  output logic [EGR_W-1:0]         egr_data,
  output logic                     egr_valid,
  input  logic                     egr_ready,

  output logic [1:0]               stl_load,
  output logic                     stl_req,
  input  logic                     stl_grant_valid,
  input  logic [HOME_W-1:0]        stl_grant_thief,
  output logic                     stl_bout_valid,
  output logic                     stl_bout_last,
  output logic                     stl_bout_empty,
  output logic [DESC_W-1:0]        stl_bout_data,
  output logic [TAG_W-1:0]         stl_bout_tag,
  input  logic                     stl_bin_valid,
  input  logic                     stl_bin_last,
  input  logic                     stl_bin_empty,
  input  logic [HOME_W-1:0]        stl_bin_home,
  input  logic [DESC_W-1:0]        stl_bin_data,
  input  logic [TAG_W-1:0]         stl_bin_tag,

  output logic                     cx_out_valid,
  input  logic                     cx_out_ready,
  output logic [HOME_W-1:0]        cx_out_home,
  output logic [TAG_W-1:0]         cx_out_tag,
  output logic [CPL_W-1:0]         cx_out_data,
  input  logic                     cx_in_valid,
  output logic                     cx_in_ready,
  input  logic [TAG_W-1:0]         cx_in_tag,
  input  logic [CPL_W-1:0]         cx_in_data,

  input  logic                     bist_start,
  output logic                     bist_done,
  output logic [SRAMS-1:0]         bist_fail,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic clk;

  assign clk = core_clk;

  // reset and configuration registers
  logic                     rst_n;
  logic [HOME_W-1:0]        cluster_id;
  logic                     steal_en;
  logic [QUEUE_COUNT_W-1:0] steal_low;
  logic [QUEUE_COUNT_W-1:0] steal_high;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_en <= 1'b0;
    end else begin
      steal_en <= cfg_steal_en;
    end
    cluster_id <= cfg_cluster_id;
    steal_low  <= cfg_steal_low;
    steal_high <= cfg_steal_high;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // memory BIST
  logic             bist_start_q;
  logic             bist_engine_done;
  logic             bist_active;
  logic             bist_rd_en;
  logic             bist_wr_en;
  logic [6:0]       bist_addr;
  logic             bist_data;
  logic             bist_compare;
  logic             bist_expect;
  logic             bist_clear;
  logic [SRAMS-1:0] bist_sram_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= '0;
    end else begin
      bist_start_q <= bist_start;
      bist_done    <= bist_engine_done;
      bist_fail    <= bist_sram_fail;
    end
  end

  wss_bist_engine u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_q),
    .done       (bist_engine_done),
    .active     (bist_active),
    .rd_en      (bist_rd_en),
    .wr_en      (bist_wr_en),
    .addr       (bist_addr),
    .data       (bist_data),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .clear      (bist_clear)
  );

  // class queues
  logic                          init_done;
  logic [CLASSES-1:0]            queue_pop;
  logic [CLASSES-1:0]            queue_commit;
  logic [CLASSES-1:0]            queue_rewind;
  logic [CLASSES-1:0]            head_valid;
  logic [CLASSES-1:0]            head_pending;
  logic [CLASSES-1:0][BUCKET_W-1:0] head_next_bucket;
  logic [CLASSES-1:0][DESC_W-1:0] head_data;
  logic [CLASS_W-1:0]            fullest_class;
  logic [CLASS_W-1:0]            fullest_next;
  logic [QUEUE_COUNT_W-1:0]      queued_total;

  wss_queues u_queues (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .in_desc_data   (in_desc_data),
    .in_desc_valid  (in_desc_valid),
    .in_desc_ready  (in_desc_ready),
    .cfg_steal_low  (steal_low),
    .cfg_steal_high (steal_high),
    .pop            (queue_pop),
    .commit         (queue_commit),
    .rewind         (queue_rewind),
    .head_valid     (head_valid),
    .head_pending   (head_pending),
    .head_next_bucket (head_next_bucket),
    .head_data      (head_data),
    .fullest_class  (fullest_class),
    .fullest_next   (fullest_next),
    .queued_total   (queued_total),
    .stl_load       (stl_load),
    .bist_active    (bist_active),
    .bist_rd_en     (bist_rd_en),
    .bist_wr_en     (bist_wr_en),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_sram_fail[CLASSES-1:0])
  );

  // issue pipeline
  logic                 loc_valid;
  logic [DESC_W-1:0]    loc_desc;
  logic [TAG_W-1:0]     loc_tag;
  logic                 loc_credit_return;
  logic                 rt_wr_valid;
  logic [BUCKET_W-1:0]  rt_wr_bucket;
  logic [SEQ_W-1:0]     rt_wr_seq;
  logic                 rt_wr_last;
  logic [WIN_IDX_W:0]   win_free_count;
  logic [WIN_IDX_W-1:0] win_free_index;
  logic                 win_reserve;
  logic [BUCKET_W-1:0]  win_reserve_bucket;
  logic [SEQ_W-1:0]     win_reserve_seq;
  logic                 ev_refused;
  logic                 ev_batch_desc;

  wss_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_cluster_id     (cluster_id),
    .init_done          (init_done),
    .head_valid         (head_valid),
    .head_pending       (head_pending),
    .head_next_bucket   (head_next_bucket),
    .head_data          (head_data),
    .fullest_class      (fullest_class),
    .fullest_next       (fullest_next),
    .pop                (queue_pop),
    .commit             (queue_commit),
    .rewind             (queue_rewind),
    .loc_valid          (loc_valid),
    .loc_desc           (loc_desc),
    .loc_tag            (loc_tag),
    .loc_credit_return  (loc_credit_return),
    .rt_wr_valid        (rt_wr_valid),
    .rt_wr_bucket       (rt_wr_bucket),
    .rt_wr_seq          (rt_wr_seq),
    .rt_wr_last         (rt_wr_last),
    .win_free_count     (win_free_count),
    .win_free_index     (win_free_index),
    .win_reserve        (win_reserve),
    .win_reserve_bucket (win_reserve_bucket),
    .win_reserve_seq    (win_reserve_seq),
    .stl_grant_valid    (stl_grant_valid),
    .stl_grant_thief    (stl_grant_thief),
    .stl_bout_valid     (stl_bout_valid),
    .stl_bout_last      (stl_bout_last),
    .stl_bout_empty     (stl_bout_empty),
    .stl_bout_data      (stl_bout_data),
    .stl_bout_tag       (stl_bout_tag),
    .ev_refused         (ev_refused),
    .ev_batch_desc      (ev_batch_desc),
    .bist_active        (bist_active),
    .bist_rd_en         (bist_rd_en),
    .bist_wr_en         (bist_wr_en),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_sram_fail[SRAMS-1:CLASSES])
  );

  assign sts_init_done = init_done;

  // dispatcher
  logic                        batch_buffer_free;
  logic                        batch_write;
  logic                        batch_end;
  logic [PORTS-1:0]            cpl_valid;
  logic [PORTS-1:0][TAG_W-1:0] cpl_tag;
  logic [PORTS-1:0][CPL_W-1:0] cpl_data;
  logic [PORTS-1:0]            cpl_take;
  logic [PORTS-1:0]            ev_presented;
  logic [PORTS-1:0]            ev_dropped;

  wss_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_early_n       (core_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .cluster_id        (cluster_id),
    .loc_valid         (loc_valid),
    .loc_desc          (loc_desc),
    .loc_tag           (loc_tag),
    .loc_credit_return (loc_credit_return),
    .stl_bin_valid     (stl_bin_valid),
    .stl_bin_last      (stl_bin_last),
    .stl_bin_empty     (stl_bin_empty),
    .stl_bin_home      (stl_bin_home),
    .stl_bin_data      (stl_bin_data),
    .stl_bin_tag       (stl_bin_tag),
    .batch_buffer_free (batch_buffer_free),
    .batch_write       (batch_write),
    .batch_end         (batch_end),
    .pp_desc_data      (pp_desc_data),
    .pp_desc_valid     (pp_desc_valid),
    .pp_desc_ready     (pp_desc_ready),
    .pp_cpl_data       (pp_cpl_data),
    .pp_cpl_valid      (pp_cpl_valid),
    .pp_cpl_ready      (pp_cpl_ready),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_data          (cpl_data),
    .cpl_take          (cpl_take),
    .cx_out_valid      (cx_out_valid),
    .cx_out_ready      (cx_out_ready),
    .cx_out_home       (cx_out_home),
    .cx_out_tag        (cx_out_tag),
    .cx_out_data       (cx_out_data),
    .ev_presented      (ev_presented),
    .ev_dropped        (ev_dropped)
  );

  // completion sequencer
  logic ev_egress;

  wss_retire u_retire (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .cpl_valid          (cpl_valid),
    .cpl_tag            (cpl_tag),
    .cpl_data           (cpl_data),
    .cpl_take           (cpl_take),
    .cx_in_valid        (cx_in_valid),
    .cx_in_ready        (cx_in_ready),
    .cx_in_tag          (cx_in_tag),
    .cx_in_data         (cx_in_data),
    .win_free_count     (win_free_count),
    .win_free_index     (win_free_index),
    .win_reserve        (win_reserve),
    .win_reserve_bucket (win_reserve_bucket),
    .win_reserve_seq    (win_reserve_seq),
    .rt_wr_valid        (rt_wr_valid),
    .rt_wr_bucket       (rt_wr_bucket),
    .rt_wr_seq          (rt_wr_seq),
    .rt_wr_last         (rt_wr_last),
    .egr_valid          (egr_valid),
    .egr_data           (egr_data),
    .egr_ready          (egr_ready),
    .ev_egress          (ev_egress)
  );

  // steal request
  logic [STS_W-1:0] steal_time_max;

  wss_steal_request u_steal_request (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .steal_en          (steal_en),
    .load_level        (stl_load),
    .batch_buffer_free (batch_buffer_free),
    .batch_write       (batch_write),
    .batch_end         (batch_end),
    .stl_req           (stl_req),
    .steal_time_max    (steal_time_max)
  );

  // status counters
  wss_status u_status (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ev_presented      (ev_presented),
    .ev_egress         (ev_egress),
    .ev_batch_received (batch_write),
    .ev_batch_sent     (ev_batch_desc),
    .ev_refused        (ev_refused),
    .ev_request        (stl_req),
    .ev_dropped        (ev_dropped),
    .steal_time_max    (steal_time_max),
    .sts_sel           (sts_sel),
    .sts_data          (sts_data)
  );

endmodule
