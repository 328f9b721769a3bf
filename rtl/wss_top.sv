module wss_top
  import wss_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  input  logic [DESC_W-1:0]                 cls_desc_data,
  input  logic                              cls_desc_valid,
  output logic                              cls_desc_ready,

  output logic [CLUSTERS*PORTS*DESC_W-1:0]  pp_desc_data,
  output logic [CLUSTERS*PORTS-1:0]         pp_desc_valid,
  input  logic [CLUSTERS*PORTS-1:0]         pp_desc_ready,
  input  logic [CLUSTERS*PORTS*CPL_W-1:0]   pp_cpl_data,
  input  logic [CLUSTERS*PORTS-1:0]         pp_cpl_valid,
  output logic [CLUSTERS*PORTS-1:0]         pp_cpl_ready,

  output logic [CLUSTERS*EGR_W-1:0]         egr_data,
  output logic [CLUSTERS-1:0]               egr_valid,
  input  logic [CLUSTERS-1:0]               egr_ready,

  input  logic                              hclk,
  input  logic                              hresetn,
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hresp,

  input  logic                              tck,
  input  logic                              trst_n,
  input  logic                              tms,
  input  logic                              tdi,
  output logic                              tdo,

  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [CLUSTERS*SCAN_CHAINS+3:0]   scan_in,
  output logic [CLUSTERS*SCAN_CHAINS+3:0]   scan_out
);

  logic                              core_rst_sync;
  logic                              rst_n;
  logic [CLUSTERS-1:0]               cluster_rst_early;
  logic [CLUSTERS-1:0]               cluster_rst_n;
  logic                              hclk_rst_n;

  logic                              cfg_steal_en;
  logic [QUEUE_COUNT_W-1:0]          cfg_steal_low;
  logic [QUEUE_COUNT_W-1:0]          cfg_steal_high;
  logic [2:0]                        sts_sel;
  logic [CLUSTERS-1:0][STS_W-1:0]    sts_data;
  logic [CLUSTERS-1:0]               sts_init_done;

  logic [CLUSTERS-1:0][DESC_W-1:0]   in_desc_data;
  logic [CLUSTERS-1:0]               in_desc_valid;
  logic [CLUSTERS-1:0]               in_desc_ready;

  logic [CLUSTERS-1:0][1:0]          stl_load;
  logic [CLUSTERS-1:0]               stl_req;
  logic [CLUSTERS-1:0]               stl_grant_valid;
  logic [CLUSTERS-1:0][HOME_W-1:0]   stl_grant_thief;
  logic [CLUSTERS-1:0]               stl_bout_valid;
  logic [CLUSTERS-1:0]               stl_bout_last;
  logic [CLUSTERS-1:0]               stl_bout_empty;
  logic [CLUSTERS-1:0][DESC_W-1:0]   stl_bout_data;
  logic [CLUSTERS-1:0][TAG_W-1:0]    stl_bout_tag;
  logic [CLUSTERS-1:0]               stl_bin_valid;
  logic [CLUSTERS-1:0]               stl_bin_last;
  logic [CLUSTERS-1:0]               stl_bin_empty;
  logic [CLUSTERS-1:0][HOME_W-1:0]   stl_bin_home;
  logic [CLUSTERS-1:0][DESC_W-1:0]   stl_bin_data;
  logic [CLUSTERS-1:0][TAG_W-1:0]    stl_bin_tag;
  logic [CLUSTERS-1:0]               victim_done;
  logic [CLUSTERS-1:0]               thief_done;

  logic [CLUSTERS-1:0]               cx_out_valid;
  logic [CLUSTERS-1:0]               cx_out_ready;
  logic [CLUSTERS-1:0][HOME_W-1:0]   cx_out_home;
  logic [CLUSTERS-1:0][TAG_W-1:0]    cx_out_tag;
  logic [CLUSTERS-1:0][CPL_W-1:0]    cx_out_data;
  logic [CLUSTERS-1:0]               cx_in_valid;
  logic [CLUSTERS-1:0]               cx_in_ready;
  logic [CLUSTERS-1:0][TAG_W-1:0]    cx_in_tag;
  logic [CLUSTERS-1:0][CPL_W-1:0]    cx_in_data;

  logic                              reg_req;
  logic [9:0]                        reg_addr;
  logic                              reg_write;
  logic [31:0]                       reg_wdata;
  logic                              reg_ack;
  logic [31:0]                       reg_rdata;
  logic                              core_ready;

  logic                              bist_req;
  logic                              bist_ack;
  logic                              bist_running;
  logic                              bist_done;
  logic [CLUSTERS*SRAMS-1:0]         bist_fail;
  logic [CLUSTERS-1:0]               bist_failed_cluster;
  logic                              cluster_bist_start;
  logic [CLUSTERS-1:0]               cluster_bist_done;
  logic [CLUSTERS*SRAMS-1:0]         cluster_bist_fail;

  // resets
  wss_reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync)
  );

  wss_reset_sync #(.STAGES(2)) u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_sync;
    cluster_rst_early <= {CLUSTERS{rst_n}};
    cluster_rst_n <= cluster_rst_early;
  end

  // intake steering
  wss_intake u_intake (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rst_early_n    (core_rst_sync),
    .scan_en        (scan_en),
    .init_done      (sts_init_done),
    .cls_desc_data  (cls_desc_data),
    .cls_desc_valid (cls_desc_valid),
    .cls_desc_ready (cls_desc_ready),
    .in_desc_data   (in_desc_data),
    .in_desc_valid  (in_desc_valid),
    .in_desc_ready  (in_desc_ready)
  );

  // steal arbiter and batch crossbar
  wss_steal_arbiter u_steal_arbiter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .stl_load        (stl_load),
    .stl_req         (stl_req),
    .stl_grant_valid (stl_grant_valid),
    .stl_grant_thief (stl_grant_thief),
    .victim_done     (victim_done),
    .thief_done      (thief_done)
  );

  // the checks wait for the reset pin, since the synchronized reset reaches the crossbar
  // three cycles after it and a simulation may start from any state
  wss_batch_xbar u_batch_xbar (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .check_en    (core_rst_n),
    .scan_en     (scan_en),
    .route       (stl_grant_thief),
    .bout_valid  (stl_bout_valid),
    .bout_last   (stl_bout_last),
    .bout_empty  (stl_bout_empty),
    .bout_data   (stl_bout_data),
    .bout_tag    (stl_bout_tag),
    .bin_valid   (stl_bin_valid),
    .bin_last    (stl_bin_last),
    .bin_empty   (stl_bin_empty),
    .bin_home    (stl_bin_home),
    .bin_data    (stl_bin_data),
    .bin_tag     (stl_bin_tag),
    .victim_done (victim_done),
    .thief_done  (thief_done)
  );

  // completion crossbar
  wss_cpl_xbar u_cpl_xbar (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cx_out_valid (cx_out_valid),
    .cx_out_ready (cx_out_ready),
    .cx_out_home  (cx_out_home),
    .cx_out_tag   (cx_out_tag),
    .cx_out_data  (cx_out_data),
    .cx_in_valid  (cx_in_valid),
    .cx_in_ready  (cx_in_ready),
    .cx_in_tag    (cx_in_tag),
    .cx_in_data   (cx_in_data)
  );

  // register access
  wss_ahb_slave u_ahb_slave (
    .clk           (hclk),
    .rst_n         (hclk_rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_ready    (core_ready)
  );

  wss_regfile u_regfile (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hclk_rst_n          (hclk_rst_n),
    .reg_req             (reg_req),
    .reg_addr            (reg_addr),
    .reg_write           (reg_write),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_ready          (core_ready),
    .init_done           (sts_init_done),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_failed_cluster (bist_failed_cluster),
    .bist_sram_fail      (bist_fail),
    .cfg_steal_en        (cfg_steal_en),
    .cfg_steal_low       (cfg_steal_low),
    .cfg_steal_high      (cfg_steal_high),
    .sts_sel             (sts_sel),
    .sts_data            (sts_data)
  );

  // test access and memory BIST
  wss_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_req     (bist_req),
    .core_rst_n   (rst_n),
    .bist_ack     (bist_ack),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  wss_bist_control u_bist_control (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .trst_n              (trst_n),
    .bist_req            (bist_req),
    .cluster_bist_start  (cluster_bist_start),
    .cluster_bist_done   (cluster_bist_done),
    .cluster_bist_fail   (cluster_bist_fail),
    .bist_ack            (bist_ack),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_failed_cluster (bist_failed_cluster)
  );

  // top chains are stitched after synthesis
  assign scan_out[CLUSTERS*SCAN_CHAINS+3:CLUSTERS*SCAN_CHAINS] = '0;

  // cluster partitions
  wss_cluster u_cluster_0 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[0]),
    .cfg_cluster_id  (HOME_W'(0)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[0]),
    .sts_init_done   (sts_init_done[0]),
    .in_desc_data    (in_desc_data[0]),
    .in_desc_valid   (in_desc_valid[0]),
    .in_desc_ready   (in_desc_ready[0]),
    .pp_desc_data    (pp_desc_data[255:0]),
    .pp_desc_valid   (pp_desc_valid[3:0]),
    .pp_desc_ready   (pp_desc_ready[3:0]),
    .pp_cpl_data     (pp_cpl_data[191:0]),
    .pp_cpl_valid    (pp_cpl_valid[3:0]),
    .pp_cpl_ready    (pp_cpl_ready[3:0]),
    .egr_data        (egr_data[65:0]),
    .egr_valid       (egr_valid[0]),
    .egr_ready       (egr_ready[0]),
    .stl_load        (stl_load[0]),
    .stl_req         (stl_req[0]),
    .stl_grant_valid (stl_grant_valid[0]),
    .stl_grant_thief (stl_grant_thief[0]),
    .stl_bout_valid  (stl_bout_valid[0]),
    .stl_bout_last   (stl_bout_last[0]),
    .stl_bout_empty  (stl_bout_empty[0]),
    .stl_bout_data   (stl_bout_data[0]),
    .stl_bout_tag    (stl_bout_tag[0]),
    .stl_bin_valid   (stl_bin_valid[0]),
    .stl_bin_last    (stl_bin_last[0]),
    .stl_bin_empty   (stl_bin_empty[0]),
    .stl_bin_home    (stl_bin_home[0]),
    .stl_bin_data    (stl_bin_data[0]),
    .stl_bin_tag     (stl_bin_tag[0]),
    .cx_out_valid    (cx_out_valid[0]),
    .cx_out_ready    (cx_out_ready[0]),
    .cx_out_home     (cx_out_home[0]),
    .cx_out_tag      (cx_out_tag[0]),
    .cx_out_data     (cx_out_data[0]),
    .cx_in_valid     (cx_in_valid[0]),
    .cx_in_ready     (cx_in_ready[0]),
    .cx_in_tag       (cx_in_tag[0]),
    .cx_in_data      (cx_in_data[0]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[0]),
    .bist_fail       (cluster_bist_fail[5:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wss_cluster u_cluster_1 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[1]),
    .cfg_cluster_id  (HOME_W'(1)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[1]),
    .sts_init_done   (sts_init_done[1]),
    .in_desc_data    (in_desc_data[1]),
    .in_desc_valid   (in_desc_valid[1]),
    .in_desc_ready   (in_desc_ready[1]),
    .pp_desc_data    (pp_desc_data[511:256]),
    .pp_desc_valid   (pp_desc_valid[7:4]),
    .pp_desc_ready   (pp_desc_ready[7:4]),
    .pp_cpl_data     (pp_cpl_data[383:192]),
    .pp_cpl_valid    (pp_cpl_valid[7:4]),
    .pp_cpl_ready    (pp_cpl_ready[7:4]),
    .egr_data        (egr_data[131:66]),
    .egr_valid       (egr_valid[1]),
    .egr_ready       (egr_ready[1]),
    .stl_load        (stl_load[1]),
    .stl_req         (stl_req[1]),
    .stl_grant_valid (stl_grant_valid[1]),
    .stl_grant_thief (stl_grant_thief[1]),
    .stl_bout_valid  (stl_bout_valid[1]),
    .stl_bout_last   (stl_bout_last[1]),
    .stl_bout_empty  (stl_bout_empty[1]),
    .stl_bout_data   (stl_bout_data[1]),
    .stl_bout_tag    (stl_bout_tag[1]),
    .stl_bin_valid   (stl_bin_valid[1]),
    .stl_bin_last    (stl_bin_last[1]),
    .stl_bin_empty   (stl_bin_empty[1]),
    .stl_bin_home    (stl_bin_home[1]),
    .stl_bin_data    (stl_bin_data[1]),
    .stl_bin_tag     (stl_bin_tag[1]),
    .cx_out_valid    (cx_out_valid[1]),
    .cx_out_ready    (cx_out_ready[1]),
    .cx_out_home     (cx_out_home[1]),
    .cx_out_tag      (cx_out_tag[1]),
    .cx_out_data     (cx_out_data[1]),
    .cx_in_valid     (cx_in_valid[1]),
    .cx_in_ready     (cx_in_ready[1]),
    .cx_in_tag       (cx_in_tag[1]),
    .cx_in_data      (cx_in_data[1]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[1]),
    .bist_fail       (cluster_bist_fail[11:6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wss_cluster u_cluster_2 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[2]),
    .cfg_cluster_id  (HOME_W'(2)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[2]),
    .sts_init_done   (sts_init_done[2]),
    .in_desc_data    (in_desc_data[2]),
    .in_desc_valid   (in_desc_valid[2]),
    .in_desc_ready   (in_desc_ready[2]),
    .pp_desc_data    (pp_desc_data[767:512]),
    .pp_desc_valid   (pp_desc_valid[11:8]),
    .pp_desc_ready   (pp_desc_ready[11:8]),
    .pp_cpl_data     (pp_cpl_data[575:384]),
    .pp_cpl_valid    (pp_cpl_valid[11:8]),
    .pp_cpl_ready    (pp_cpl_ready[11:8]),
    .egr_data        (egr_data[197:132]),
    .egr_valid       (egr_valid[2]),
    .egr_ready       (egr_ready[2]),
    .stl_load        (stl_load[2]),
    .stl_req         (stl_req[2]),
    .stl_grant_valid (stl_grant_valid[2]),
    .stl_grant_thief (stl_grant_thief[2]),
    .stl_bout_valid  (stl_bout_valid[2]),
    .stl_bout_last   (stl_bout_last[2]),
    .stl_bout_empty  (stl_bout_empty[2]),
    .stl_bout_data   (stl_bout_data[2]),
    .stl_bout_tag    (stl_bout_tag[2]),
    .stl_bin_valid   (stl_bin_valid[2]),
    .stl_bin_last    (stl_bin_last[2]),
    .stl_bin_empty   (stl_bin_empty[2]),
    .stl_bin_home    (stl_bin_home[2]),
    .stl_bin_data    (stl_bin_data[2]),
    .stl_bin_tag     (stl_bin_tag[2]),
    .cx_out_valid    (cx_out_valid[2]),
    .cx_out_ready    (cx_out_ready[2]),
    .cx_out_home     (cx_out_home[2]),
    .cx_out_tag      (cx_out_tag[2]),
    .cx_out_data     (cx_out_data[2]),
    .cx_in_valid     (cx_in_valid[2]),
    .cx_in_ready     (cx_in_ready[2]),
    .cx_in_tag       (cx_in_tag[2]),
    .cx_in_data      (cx_in_data[2]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[2]),
    .bist_fail       (cluster_bist_fail[17:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wss_cluster u_cluster_3 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[3]),
    .cfg_cluster_id  (HOME_W'(3)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[3]),
    .sts_init_done   (sts_init_done[3]),
    .in_desc_data    (in_desc_data[3]),
    .in_desc_valid   (in_desc_valid[3]),
    .in_desc_ready   (in_desc_ready[3]),
    .pp_desc_data    (pp_desc_data[1023:768]),
    .pp_desc_valid   (pp_desc_valid[15:12]),
    .pp_desc_ready   (pp_desc_ready[15:12]),
    .pp_cpl_data     (pp_cpl_data[767:576]),
    .pp_cpl_valid    (pp_cpl_valid[15:12]),
    .pp_cpl_ready    (pp_cpl_ready[15:12]),
    .egr_data        (egr_data[263:198]),
    .egr_valid       (egr_valid[3]),
    .egr_ready       (egr_ready[3]),
    .stl_load        (stl_load[3]),
    .stl_req         (stl_req[3]),
    .stl_grant_valid (stl_grant_valid[3]),
    .stl_grant_thief (stl_grant_thief[3]),
    .stl_bout_valid  (stl_bout_valid[3]),
    .stl_bout_last   (stl_bout_last[3]),
    .stl_bout_empty  (stl_bout_empty[3]),
    .stl_bout_data   (stl_bout_data[3]),
    .stl_bout_tag    (stl_bout_tag[3]),
    .stl_bin_valid   (stl_bin_valid[3]),
    .stl_bin_last    (stl_bin_last[3]),
    .stl_bin_empty   (stl_bin_empty[3]),
    .stl_bin_home    (stl_bin_home[3]),
    .stl_bin_data    (stl_bin_data[3]),
    .stl_bin_tag     (stl_bin_tag[3]),
    .cx_out_valid    (cx_out_valid[3]),
    .cx_out_ready    (cx_out_ready[3]),
    .cx_out_home     (cx_out_home[3]),
    .cx_out_tag      (cx_out_tag[3]),
    .cx_out_data     (cx_out_data[3]),
    .cx_in_valid     (cx_in_valid[3]),
    .cx_in_ready     (cx_in_ready[3]),
    .cx_in_tag       (cx_in_tag[3]),
    .cx_in_data      (cx_in_data[3]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[3]),
    .bist_fail       (cluster_bist_fail[23:18]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  wss_cluster u_cluster_4 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[4]),
    .cfg_cluster_id  (HOME_W'(4)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[4]),
    .sts_init_done   (sts_init_done[4]),
    .in_desc_data    (in_desc_data[4]),
    .in_desc_valid   (in_desc_valid[4]),
    .in_desc_ready   (in_desc_ready[4]),
    .pp_desc_data    (pp_desc_data[1279:1024]),
    .pp_desc_valid   (pp_desc_valid[19:16]),
    .pp_desc_ready   (pp_desc_ready[19:16]),
    .pp_cpl_data     (pp_cpl_data[959:768]),
    .pp_cpl_valid    (pp_cpl_valid[19:16]),
    .pp_cpl_ready    (pp_cpl_ready[19:16]),
    .egr_data        (egr_data[329:264]),
    .egr_valid       (egr_valid[4]),
    .egr_ready       (egr_ready[4]),
    .stl_load        (stl_load[4]),
    .stl_req         (stl_req[4]),
    .stl_grant_valid (stl_grant_valid[4]),
    .stl_grant_thief (stl_grant_thief[4]),
    .stl_bout_valid  (stl_bout_valid[4]),
    .stl_bout_last   (stl_bout_last[4]),
    .stl_bout_empty  (stl_bout_empty[4]),
    .stl_bout_data   (stl_bout_data[4]),
    .stl_bout_tag    (stl_bout_tag[4]),
    .stl_bin_valid   (stl_bin_valid[4]),
    .stl_bin_last    (stl_bin_last[4]),
    .stl_bin_empty   (stl_bin_empty[4]),
    .stl_bin_home    (stl_bin_home[4]),
    .stl_bin_data    (stl_bin_data[4]),
    .stl_bin_tag     (stl_bin_tag[4]),
    .cx_out_valid    (cx_out_valid[4]),
    .cx_out_ready    (cx_out_ready[4]),
    .cx_out_home     (cx_out_home[4]),
    .cx_out_tag      (cx_out_tag[4]),
    .cx_out_data     (cx_out_data[4]),
    .cx_in_valid     (cx_in_valid[4]),
    .cx_in_ready     (cx_in_ready[4]),
    .cx_in_tag       (cx_in_tag[4]),
    .cx_in_data      (cx_in_data[4]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[4]),
    .bist_fail       (cluster_bist_fail[29:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  wss_cluster u_cluster_5 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[5]),
    .cfg_cluster_id  (HOME_W'(5)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[5]),
    .sts_init_done   (sts_init_done[5]),
    .in_desc_data    (in_desc_data[5]),
    .in_desc_valid   (in_desc_valid[5]),
    .in_desc_ready   (in_desc_ready[5]),
    .pp_desc_data    (pp_desc_data[1535:1280]),
    .pp_desc_valid   (pp_desc_valid[23:20]),
    .pp_desc_ready   (pp_desc_ready[23:20]),
    .pp_cpl_data     (pp_cpl_data[1151:960]),
    .pp_cpl_valid    (pp_cpl_valid[23:20]),
    .pp_cpl_ready    (pp_cpl_ready[23:20]),
    .egr_data        (egr_data[395:330]),
    .egr_valid       (egr_valid[5]),
    .egr_ready       (egr_ready[5]),
    .stl_load        (stl_load[5]),
    .stl_req         (stl_req[5]),
    .stl_grant_valid (stl_grant_valid[5]),
    .stl_grant_thief (stl_grant_thief[5]),
    .stl_bout_valid  (stl_bout_valid[5]),
    .stl_bout_last   (stl_bout_last[5]),
    .stl_bout_empty  (stl_bout_empty[5]),
    .stl_bout_data   (stl_bout_data[5]),
    .stl_bout_tag    (stl_bout_tag[5]),
    .stl_bin_valid   (stl_bin_valid[5]),
    .stl_bin_last    (stl_bin_last[5]),
    .stl_bin_empty   (stl_bin_empty[5]),
    .stl_bin_home    (stl_bin_home[5]),
    .stl_bin_data    (stl_bin_data[5]),
    .stl_bin_tag     (stl_bin_tag[5]),
    .cx_out_valid    (cx_out_valid[5]),
    .cx_out_ready    (cx_out_ready[5]),
    .cx_out_home     (cx_out_home[5]),
    .cx_out_tag      (cx_out_tag[5]),
    .cx_out_data     (cx_out_data[5]),
    .cx_in_valid     (cx_in_valid[5]),
    .cx_in_ready     (cx_in_ready[5]),
    .cx_in_tag       (cx_in_tag[5]),
    .cx_in_data      (cx_in_data[5]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[5]),
    .bist_fail       (cluster_bist_fail[35:30]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  wss_cluster u_cluster_6 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[6]),
    .cfg_cluster_id  (HOME_W'(6)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[6]),
    .sts_init_done   (sts_init_done[6]),
    .in_desc_data    (in_desc_data[6]),
    .in_desc_valid   (in_desc_valid[6]),
    .in_desc_ready   (in_desc_ready[6]),
    .pp_desc_data    (pp_desc_data[1791:1536]),
    .pp_desc_valid   (pp_desc_valid[27:24]),
    .pp_desc_ready   (pp_desc_ready[27:24]),
    .pp_cpl_data     (pp_cpl_data[1343:1152]),
    .pp_cpl_valid    (pp_cpl_valid[27:24]),
    .pp_cpl_ready    (pp_cpl_ready[27:24]),
    .egr_data        (egr_data[461:396]),
    .egr_valid       (egr_valid[6]),
    .egr_ready       (egr_ready[6]),
    .stl_load        (stl_load[6]),
    .stl_req         (stl_req[6]),
    .stl_grant_valid (stl_grant_valid[6]),
    .stl_grant_thief (stl_grant_thief[6]),
    .stl_bout_valid  (stl_bout_valid[6]),
    .stl_bout_last   (stl_bout_last[6]),
    .stl_bout_empty  (stl_bout_empty[6]),
    .stl_bout_data   (stl_bout_data[6]),
    .stl_bout_tag    (stl_bout_tag[6]),
    .stl_bin_valid   (stl_bin_valid[6]),
    .stl_bin_last    (stl_bin_last[6]),
    .stl_bin_empty   (stl_bin_empty[6]),
    .stl_bin_home    (stl_bin_home[6]),
    .stl_bin_data    (stl_bin_data[6]),
    .stl_bin_tag     (stl_bin_tag[6]),
    .cx_out_valid    (cx_out_valid[6]),
    .cx_out_ready    (cx_out_ready[6]),
    .cx_out_home     (cx_out_home[6]),
    .cx_out_tag      (cx_out_tag[6]),
    .cx_out_data     (cx_out_data[6]),
    .cx_in_valid     (cx_in_valid[6]),
    .cx_in_ready     (cx_in_ready[6]),
    .cx_in_tag       (cx_in_tag[6]),
    .cx_in_data      (cx_in_data[6]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[6]),
    .bist_fail       (cluster_bist_fail[41:36]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  wss_cluster u_cluster_7 (
    .core_clk        (core_clk),
    .core_rst_n      (cluster_rst_n[7]),
    .cfg_cluster_id  (HOME_W'(7)),
    .cfg_steal_en    (cfg_steal_en),
    .cfg_steal_low   (cfg_steal_low),
    .cfg_steal_high  (cfg_steal_high),
    .sts_sel         (sts_sel),
    .sts_data        (sts_data[7]),
    .sts_init_done   (sts_init_done[7]),
    .in_desc_data    (in_desc_data[7]),
    .in_desc_valid   (in_desc_valid[7]),
    .in_desc_ready   (in_desc_ready[7]),
    .pp_desc_data    (pp_desc_data[2047:1792]),
    .pp_desc_valid   (pp_desc_valid[31:28]),
    .pp_desc_ready   (pp_desc_ready[31:28]),
    .pp_cpl_data     (pp_cpl_data[1535:1344]),
    .pp_cpl_valid    (pp_cpl_valid[31:28]),
    .pp_cpl_ready    (pp_cpl_ready[31:28]),
    .egr_data        (egr_data[527:462]),
    .egr_valid       (egr_valid[7]),
    .egr_ready       (egr_ready[7]),
    .stl_load        (stl_load[7]),
    .stl_req         (stl_req[7]),
    .stl_grant_valid (stl_grant_valid[7]),
    .stl_grant_thief (stl_grant_thief[7]),
    .stl_bout_valid  (stl_bout_valid[7]),
    .stl_bout_last   (stl_bout_last[7]),
    .stl_bout_empty  (stl_bout_empty[7]),
    .stl_bout_data   (stl_bout_data[7]),
    .stl_bout_tag    (stl_bout_tag[7]),
    .stl_bin_valid   (stl_bin_valid[7]),
    .stl_bin_last    (stl_bin_last[7]),
    .stl_bin_empty   (stl_bin_empty[7]),
    .stl_bin_home    (stl_bin_home[7]),
    .stl_bin_data    (stl_bin_data[7]),
    .stl_bin_tag     (stl_bin_tag[7]),
    .cx_out_valid    (cx_out_valid[7]),
    .cx_out_ready    (cx_out_ready[7]),
    .cx_out_home     (cx_out_home[7]),
    .cx_out_tag      (cx_out_tag[7]),
    .cx_out_data     (cx_out_data[7]),
    .cx_in_valid     (cx_in_valid[7]),
    .cx_in_ready     (cx_in_ready[7]),
    .cx_in_tag       (cx_in_tag[7]),
    .cx_in_data      (cx_in_data[7]),
    .bist_start      (cluster_bist_start),
    .bist_done       (cluster_bist_done[7]),
    .bist_fail       (cluster_bist_fail[47:42]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

endmodule
