`timescale 1ns/1ps

module wss_tb;

  localparam int CLUSTERS = 8;
  localparam int PROCESSORS = 32;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STEAL_LOW = 12'h008;
  localparam logic [11:0] REG_STEAL_HIGH = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_COUNTER_SELECT = 12'h014;
  localparam logic [11:0] REG_COUNTER_VALUE = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL = 12'h01C;
  localparam logic [11:0] REG_BIST_SRAM_FAIL_LOW = 12'h020;
  localparam logic [11:0] REG_BIST_SRAM_FAIL_HIGH = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h57535302;

  // status counters
  localparam int PRESENTED = 0;
  localparam int RETIRED = 1;
  localparam int RECEIVED = 2;
  localparam int SENT = 3;
  localparam int REFUSED = 4;
  localparam int REQUESTS = 5;
  localparam int DROPPED = 6;
  localparam int STEAL_TIME = 7;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1057E001;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam byte NEVER = 0;
  localparam byte ALWAYS = 1;
  localparam byte RANDOM = 2;
  localparam byte ONE_IN = 3;
  localparam logic [7:0] HOLD_HINT = 8'hFF;

  localparam int UNIFORM = 0;
  localparam int PERMUTED = 1;
  localparam int HOT = 2;
  localparam int POOL = 3;
  localparam int SWEEP = 4;

  localparam int STEAL_LIMIT = 12;
  localparam int UNCONTENDED_STEAL = 10;
  localparam int SWEEP_LIMIT = 160;
  // 1,280 March C- operations, the handshake and the flush, give or take one STATUS read of about 20 cycles
  localparam int BIST_LOW = 1260;
  localparam int BIST_HIGH = 1340;
  localparam int GOAL_PER_KCYCLE = 995;

  // clocks and resets
  logic core_clk;
  logic hclk;
  logic tck;
  bit tck_run;
  real core_period;
  real core_high;
  logic core_rst_n;
  logic hresetn;
  logic trst_n;

  // design ports
  logic [63:0] cls_desc_data;
  logic cls_desc_valid;
  logic cls_desc_ready;
  logic [2047:0] pp_desc_data;
  logic [31:0] pp_desc_valid;
  logic [31:0] pp_desc_ready;
  logic [1535:0] pp_cpl_data;
  logic [31:0] pp_cpl_valid;
  logic [31:0] pp_cpl_ready;
  logic [527:0] egr_data;
  logic [7:0] egr_valid;
  logic [7:0] egr_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  wss_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cls_desc_data(cls_desc_data),
    .cls_desc_valid(cls_desc_valid),
    .cls_desc_ready(cls_desc_ready),
    .pp_desc_data(pp_desc_data),
    .pp_desc_valid(pp_desc_valid),
    .pp_desc_ready(pp_desc_ready),
    .pp_cpl_data(pp_cpl_data),
    .pp_cpl_valid(pp_cpl_valid),
    .pp_cpl_ready(pp_cpl_ready),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wss_classifier u_classifier (
    .core_clk(core_clk),
    .cls_desc_data(cls_desc_data),
    .cls_desc_valid(cls_desc_valid),
    .cls_desc_ready(cls_desc_ready)
  );

  wss_processors u_processors (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pp_desc_data(pp_desc_data),
    .pp_desc_valid(pp_desc_valid),
    .pp_desc_ready(pp_desc_ready),
    .pp_cpl_data(pp_cpl_data),
    .pp_cpl_valid(pp_cpl_valid),
    .pp_cpl_ready(pp_cpl_ready)
  );

  wss_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cls_desc_data(cls_desc_data),
    .cls_desc_valid(cls_desc_valid),
    .cls_desc_ready(cls_desc_ready),
    .pp_desc_data(pp_desc_data),
    .pp_desc_valid(pp_desc_valid),
    .pp_desc_ready(pp_desc_ready),
    .pp_cpl_data(pp_cpl_data),
    .pp_cpl_valid(pp_cpl_valid),
    .pp_cpl_ready(pp_cpl_ready),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready)
  );

  wss_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  wss_jtag u_jtag (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  string test_name;
  logic [47:0] planted;
  logic [7:0] planted_clusters;
  int defect_sram;
  int cluster_count;
  int unsigned seed;
  int unsigned errors;
  longint unsigned random_state;
  real watchdog_ns;

  // traffic shape
  bit traffic_on;
  int shape;
  int hot_cluster;
  int unsigned hot_percent;
  int unsigned hot_buckets;
  int unsigned hot_first_bucket;
  int unsigned rotate_period;
  int unsigned pool_percent;
  logic [10:0] pool [$];
  logic [7:0] traffic_hint;
  int unsigned permute_index;
  int unsigned sweep_index;

  byte egress_mode [CLUSTERS];
  int unsigned egress_percent [CLUSTERS];

  longint unsigned reset_assert_cycle;
  longint unsigned reset_release_cycle;

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    egr_ready = '0;
    errors = 0;
    cluster_count = CLUSTERS;
    traffic_on = 1'b0;
    shape = UNIFORM;
    hot_cluster = 0;
    hot_percent = 0;
    hot_buckets = 0;
    hot_first_bucket = 0;
    rotate_period = 0;
    pool_percent = 0;
    pool.delete();
    traffic_hint = 8'd0;
    permute_index = 0;
    sweep_index = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    status_poll = 1'b0;
    status_polling = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      egress_mode[c] = ALWAYS;
      egress_percent[c] = 100;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("sram_defect=%d", defect_sram)) begin
      if (defect_sram < 0 || defect_sram > 47)
        fail($sformatf("+sram_defect=%0d names no SRAM", defect_sram));
      planted = 48'(1) << defect_sram;
    end else begin
      planted = $test$plusargs("sram_defect") ? '1 : '0;
    end
    for (int c = 0; c < CLUSTERS; c++)
      planted_clusters[c] = |planted[6 * c +: 6];
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    random_state = 64'hA0761D6478BD642F ^ (64'(seed) << 32) ^ 64'(seed);
    u_classifier.seed(seed);
    u_processors.seed(seed);
    tck_run = (test_name != "reset_tap");
    // the refuse run ends at about 39 us
    watchdog_ns = (test_name == "refuse") ? 50000.0 : (test_name == "order") ? 64000.0 : 40000.0;

    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #0.37;
        forever #1.0 hclk = ~hclk;
      end
      begin
        #3.1;
        forever begin
          #10.0;
          if (tck_run)
            tck = 1'b1;
          #10.0;
          tck = 1'b0;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    $display("run %s seed %0d core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "steal": test_steal();
      "order": test_order();
      "refuse": test_refuse();
      "align": test_align();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_tap": test_reset_tap();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // common services

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, what);
  endfunction

  function automatic void note(input string what);
    $display("%0.3f ns %s: %s", $realtime, test_name, what);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'((random_state >> 11) % 64'(limit));
  endfunction

  function automatic longint unsigned now();
    return u_scoreboard.cycle;
  endfunction

  function automatic logic [10:0] hash_of(input int cluster, input int bucket);
    return {bucket[7:0], cluster[2:0]};
  endfunction

  task automatic finish_run();
    int unsigned total;
    total = errors + u_scoreboard.errors + u_processors.errors + u_ahb.errors + u_jtag.errors
            + u_classifier.errors;
    $display("FIGURE cycles %0d", now());
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  // egress ready
  always @(negedge core_clk) begin
    for (int c = 0; c < cluster_count; c++) begin
      case (egress_mode[c])
        ALWAYS: egr_ready[c] = 1'b1;
        RANDOM: egr_ready[c] = random_below(100) < egress_percent[c];
        default: egr_ready[c] = 1'b0;
      endcase
    end
  end

  function automatic void set_egress(input logic [7:0] clusters, input byte mode, input int unsigned percent);
    for (int c = 0; c < cluster_count; c++) begin
      if (clusters[c]) begin
        egress_mode[c] = mode;
        egress_percent[c] = percent;
      end
    end
  endfunction

  function automatic logic [10:0] next_hash();
    logic [10:0] hash;
    case (shape)
      PERMUTED: begin
        hash = 11'((permute_index * 1237 + 91) % 2048);
        permute_index++;
      end
      HOT: begin
        if (random_below(100) < hot_percent)
          hash = hash_of(hot_cluster, (hot_buckets == 0) ? random_below(256)
                                      : (hot_first_bucket + random_below(hot_buckets)) % 256);
        else
          hash = 11'(random_below(2048));
      end
      SWEEP: begin
        hash = pool[sweep_index % pool.size()];
        sweep_index++;
      end
      POOL: begin
        if (pool.size() > 0 && random_below(100) < pool_percent)
          hash = pool[random_below(pool.size())];
        else
          hash = 11'(random_below(2048));
      end
      default: hash = 11'(random_below(2048));
    endcase
    return hash;
  endfunction

  // background traffic and the rotating hot cluster
  always @(posedge core_clk) begin
    if (traffic_on) begin
      while (u_classifier.depth() < 3)
        void'(u_classifier.push(next_hash(), traffic_hint));
    end
    if (rotate_period != 0 && now() % rotate_period == 0)
      hot_cluster = (hot_cluster + 1) % CLUSTERS;
  end

  task automatic send(input logic [10:0] hash, input logic [7:0] hint);
    while (u_classifier.depth() >= 3)
      @(posedge core_clk);
    void'(u_classifier.push(hash, hint));
  endtask

  task automatic send_shaped(input int unsigned count);
    for (int unsigned i = 0; i < count; i++)
      send(next_hash(), traffic_hint);
  endtask

  task automatic wait_intake(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (u_classifier.depth() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("intake still holds %0d descriptors after %0d cycles", u_classifier.depth(), limit));
        return;
      end
    end
  endtask

  // registers, served one access at a time by the process below

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int EXPECT = 2;
  localparam int COUNTER = 3;
  bit register_request;
  int register_kind;
  logic [11:0] register_address;
  logic [31:0] register_value;
  logic [31:0] register_reply;
  string register_what;

  initial begin
    register_request = 1'b0;
    register_kind = READ;
    register_address = '0;
    register_value = '0;
    register_reply = '0;
    forever begin
      int response;
      logic [31:0] data;
      wait (register_request);
      if (register_kind == COUNTER) begin
        u_ahb.transfer(1'b1, REG_COUNTER_SELECT, 3'd2, register_value, data, response);
        if (response != OKAY)
          fail($sformatf("write of COUNTER_SELECT got %s", u_ahb.response_name(response)));
        register_address = REG_COUNTER_VALUE;
      end
      u_ahb.transfer(register_kind == WRITE, register_address, 3'd2, register_value, data, response);
      if (response != OKAY)
        fail($sformatf("%s of %03h got %s", (register_kind == WRITE) ? "write" : "read", register_address,
                       u_ahb.response_name(response)));
      else if (register_kind == EXPECT && data !== register_value)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", register_what, register_address, data,
                       register_value));
      register_reply = data;
      register_request = 1'b0;
    end
  end

  task automatic register_access(input int kind, input logic [11:0] address, input logic [31:0] value,
                                 input string what, output logic [31:0] reply);
    register_kind = kind;
    register_address = address;
    register_value = value;
    register_what = what;
    register_request = 1'b1;
    wait (!register_request);
    reply = register_reply;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    register_access(READ, address, 32'd0, "", data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(WRITE, address, data, "", unused);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] unused;
    register_access(EXPECT, address, expected, what, unused);
  endtask

  task automatic counter(input int cluster, input int index, output logic [31:0] value);
    register_access(COUNTER, 12'h0, 32'((cluster << 4) | index), "", value);
  endtask

  task automatic configure(input bit enable, input int unsigned low, input int unsigned high);
    reg_write(REG_CONTROL, 32'(enable));
    reg_write(REG_STEAL_LOW, 32'(low));
    reg_write(REG_STEAL_HIGH, 32'(high));
    reg_expect(REG_CONTROL, 32'(enable), "configure");
    reg_expect(REG_STEAL_LOW, 32'(low), "configure");
    reg_expect(REG_STEAL_HIGH, 32'(high), "configure");
  endtask

  // poll STATUS until every cluster has finished its sweep
  task automatic wait_sweep();
    logic [31:0] data;
    int response;
    for (int n = 0; n < 100; n++) begin
      u_ahb.transfer(1'b0, REG_STATUS, 3'd2, 32'd0, data, response);
      if (response == OKAY && data[7:0] == 8'hFF)
        return;
      if (response == OKAY)
        fail($sformatf("STATUS read OKAY as %08h before every cluster finished its sweep", data));
    end
    fail("STATUS never showed the sweep finished");
  endtask

  // resets

  task automatic core_reset(input int unsigned length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_assert_cycle = now();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_cycle = now();
  endtask

  task automatic ahb_reset(input int unsigned length);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic tap_reset(input real length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  // every reset is low from time zero; minimum lengths for the reset runs
  task automatic startup(input bit minimum);
    fork
      begin
        repeat (minimum ? 16 : 24) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_release_cycle = now();
      end
      begin
        repeat (minimum ? 8 : 12) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        #(minimum ? 20.0 : 40.0);
        trst_n = 1'b1;
      end
    join
    wait_sweep();
  endtask

  // end of traffic: every accepted descriptor must leave
  task automatic drain(input int unsigned limit);
    traffic_on = 1'b0;
    rotate_period = 0;
    u_classifier.paused = 1'b0;
    u_classifier.gap_percent = 0;
    wait_intake(limit);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.hold = 1'b0;
    set_egress(8'hFF, ALWAYS, 100);
    for (int unsigned n = 0; n < limit; n++) begin
      @(negedge core_clk);
      if (u_scoreboard.outstanding() == 0 && u_processors.busy_count() == 0) begin
        cycles(4);
        return;
      end
    end
    fail($sformatf("%0d descriptors did not retire within %0d cycles of the end of traffic",
                   u_scoreboard.outstanding(), limit));
    u_scoreboard.report_stuck(8);
  endtask

  // status counters against what was seen at the ports since the last core reset
  task automatic audit_counters();
    logic [31:0] value;
    logic [31:0] received_total;
    logic [31:0] sent_total;
    received_total = 0;
    sent_total = 0;
    for (int c = 0; c < cluster_count; c++) begin
      counter(c, PRESENTED, value);
      if (value != u_scoreboard.presented_on[c])
        fail($sformatf("cluster %0d counter 0 is %0d, %0d descriptors were presented", c, value, u_scoreboard.presented_on[c]));
      counter(c, RETIRED, value);
      if (value != u_scoreboard.retired_on[c])
        fail($sformatf("cluster %0d counter 1 is %0d, %0d completions left its egress", c, value, u_scoreboard.retired_on[c]));
      counter(c, RECEIVED, value);
      received_total += value;
      if (value != u_scoreboard.stolen_on[c])
        fail($sformatf("cluster %0d counter 2 is %0d, it presented %0d stolen descriptors", c, value, u_scoreboard.stolen_on[c]));
      counter(c, SENT, value);
      sent_total += value;
      if (value != u_scoreboard.sent_away[c])
        fail($sformatf("cluster %0d counter 3 is %0d, %0d of its descriptors were presented elsewhere", c, value, u_scoreboard.sent_away[c]));
      counter(c, DROPPED, value);
      if (value != u_scoreboard.strays_on[c])
        fail($sformatf("cluster %0d counter 6 is %0d, %0d completions came with no outstanding work", c, value, u_scoreboard.strays_on[c]));
    end
    if (received_total != sent_total)
      fail($sformatf("descriptors received in batches %0d, sent in batches %0d", received_total, sent_total));
    note($sformatf("counters agree: %0d accepted, %0d stolen, %0d flows moved while earlier work waited for egress",
                   u_scoreboard.accepted, received_total, u_scoreboard.early_moves));
  endtask

  // a thief that received a descriptor has a steal time of at least the uncontended one
  task automatic print_steal_counters();
    logic [31:0] refused;
    logic [31:0] requests;
    logic [31:0] longest;
    logic [31:0] received;
    for (int c = 0; c < cluster_count; c++) begin
      counter(c, REFUSED, refused);
      counter(c, REQUESTS, requests);
      counter(c, STEAL_TIME, longest);
      counter(c, RECEIVED, received);
      note($sformatf("cluster %0d: presented %0d, stolen %0d, refused issues %0d, steal requests %0d, longest steal %0d cycles",
                     c, u_scoreboard.presented_on[c], u_scoreboard.stolen_on[c], refused, requests, longest));
      if (received != 0 && longest < UNCONTENDED_STEAL)
        fail($sformatf("cluster %0d received %0d descriptors in batches, but its longest steal reads %0d cycles",
                       c, received, longest));
    end
  endtask

  // dispatch rate of the slowest cluster while every cluster has queued work
  task automatic measure_dispatch(input int unsigned floor, output int unsigned rate,
                                  output longint unsigned first, output longint unsigned last);
    int unsigned start_count [CLUSTERS];
    int unsigned lowest;
    bit started;
    rate = 0;
    first = 0;
    last = 0;
    for (int c = 0; c < cluster_count; c++)
      start_count[c] = u_scoreboard.presented_on[c];
    started = 1'b0;
    for (int n = 0; n < 400 && !started; n++) begin
      @(negedge core_clk);
      started = 1'b1;
      for (int c = 0; c < cluster_count; c++)
        if (u_scoreboard.presented_on[c] == start_count[c])
          started = 1'b0;
    end
    if (!started) begin
      fail("some cluster presented nothing within 400 cycles of the processors becoming ready");
      return;
    end
    first = now();
    for (int c = 0; c < cluster_count; c++)
      start_count[c] = u_scoreboard.presented_on[c];
    forever begin
      bit ended;
      @(negedge core_clk);
      ended = 1'b0;
      for (int c = 0; c < cluster_count; c++)
        if (u_scoreboard.accepted_for[c] - u_scoreboard.presented_for[c] < floor)
          ended = 1'b1;
      if (ended)
        break;
    end
    last = now();
    lowest = '1;
    for (int c = 0; c < cluster_count; c++)
      if (u_scoreboard.presented_on[c] - start_count[c] < lowest)
        lowest = u_scoreboard.presented_on[c] - start_count[c];
    if (last > first)
      rate = int'(64'(lowest) * 1000 / (last - first));
    note($sformatf("dispatch window %0d cycles, slowest cluster presented %0d", last - first, lowest));
  endtask

  // workload: sustained traffic, throughput and the power window

  task automatic test_workload();
    longint unsigned intake_first;
    longint unsigned release_cycle;
    real release_time;
    real power_end;
    int unsigned intake_base;
    int unsigned dispatch_rate;
    int unsigned intake_rate;
    longint unsigned window_first;
    longint unsigned window_last;
    int unsigned stolen_base [CLUSTERS];
    int unsigned presented_base [CLUSTERS];
    int unsigned retired_base [CLUSTERS];
    bit covered;

    startup(1'b0);
    configure(1'b1, 8, 32);
    u_processors.set_ready(8'hFF, NEVER, 0, 1);
    u_processors.set_latency(8'hFF, 16, 16);

    // fill every cluster evenly while the processors wait
    shape = PERMUTED;
    permute_index = random_below(2048);
    traffic_on = 1'b1;
    while (u_classifier.sent == 0)
      @(negedge core_clk);
    intake_first = now();
    intake_base = u_classifier.sent;
    while (u_classifier.sent < 3072)
      @(negedge core_clk);
    note($sformatf("fill: intake stalled %0d cycles", u_scoreboard.intake_stalls));

    // release the processors
    shape = UNIFORM;
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    @(negedge core_clk);
    release_cycle = now();
    release_time = $realtime;
    for (int c = 0; c < cluster_count; c++) begin
      stolen_base[c] = u_scoreboard.stolen_on[c];
      presented_base[c] = u_scoreboard.presented_on[c];
      retired_base[c] = u_scoreboard.retired_on[c];
    end
    measure_dispatch(24, dispatch_rate, window_first, window_last);
    note($sformatf("dispatch window: intake stalled %0d cycles so far", u_scoreboard.intake_stalls));

    // a rotating hot cluster with longer service times leaves a backlog for the others to steal
    shape = HOT;
    hot_percent = 87;
    hot_buckets = 0;
    hot_cluster = 0;
    rotate_period = 256;
    u_processors.set_latency(8'hFF, 64, 64);
    covered = 1'b0;
    while (!covered) begin
      @(negedge core_clk);
      if (now() >= release_cycle + 2000) begin
        covered = 1'b1;
        for (int c = 0; c < cluster_count; c++)
          if (u_scoreboard.stolen_on[c] - stolen_base[c] < 8
              || u_scoreboard.presented_on[c] == presented_base[c]
              || u_scoreboard.retired_on[c] == retired_base[c])
            covered = 1'b0;
      end
      if (now() > release_cycle + 8000) begin
        fail("no window in which every cluster dispatches, steals and retires");
        for (int c = 0; c < cluster_count; c++)
          note($sformatf("cluster %0d since release: stolen %0d, presented %0d, retired %0d", c,
                         u_scoreboard.stolen_on[c] - stolen_base[c], u_scoreboard.presented_on[c] - presented_base[c],
                         u_scoreboard.retired_on[c] - retired_base[c]));
        break;
      end
    end
    power_end = $realtime;
    note($sformatf("power window: intake stalled %0d cycles so far", u_scoreboard.intake_stalls));
    while (now() < release_cycle + 2400)
      @(negedge core_clk);

    traffic_on = 1'b0;
    @(negedge core_clk);
    intake_rate = int'(64'(u_classifier.sent - intake_base) * 1000 / (now() - intake_first));
    drain(20000);
    print_steal_counters();
    audit_counters();

    $display("FIGURE intake_per_kcycle %0d", intake_rate);
    $display("FIGURE dispatch_per_kcycle %0d", dispatch_rate);
    $display("FIGURE power_from_ns %0d", int'(release_time));
    $display("FIGURE power_to_ns %0d", int'(power_end));
    if (intake_rate < GOAL_PER_KCYCLE)
      fail($sformatf("intake accepted %0d descriptors per 1000 cycles, goal %0d", intake_rate, GOAL_PER_KCYCLE));
    if (dispatch_rate < GOAL_PER_KCYCLE)
      fail($sformatf("slowest cluster dispatched %0d per 1000 cycles, goal %0d", dispatch_rate, GOAL_PER_KCYCLE));
  endtask

  // steal: skewed hashes, ownership and steal time

  task automatic steal_latency(input int thief, input string what);
    logic [31:0] received;
    logic [31:0] longest;
    counter(thief, RECEIVED, received);
    counter(thief, STEAL_TIME, longest);
    note($sformatf("%s: thief %0d received %0d descriptors, longest steal %0d cycles", what, thief, received, longest));
    if (received == 0)
      fail($sformatf("%s: thief %0d received no batch", what, thief));
    else if (longest == 0 || longest > STEAL_LIMIT)
      fail($sformatf("%s: longest steal of thief %0d is %0d cycles, limit %0d", what, thief, longest, STEAL_LIMIT));
    else if (longest != UNCONTENDED_STEAL)
      fail($sformatf("%s: longest steal of thief %0d reads %0d, an uncontended steal reads %0d", what, thief, longest,
                     UNCONTENDED_STEAL));
  endtask

  // requests still waiting at the arbiter go to one victim while steal is off; its head flow is
  // in flight on its own processors, so it answers them with empty replies, which the steal
  // time leaves aside
  task automatic answer_waiting_requests(input int victim);
    configure(1'b0, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    for (int k = 0; k < 120; k++)
      send(hash_of(victim, 200), 8'd100);
    drain(4000);
  endtask

  // requests raised at the end of the sweep wait for a victim
  task automatic retire_startup_requests(input int victim);
    logic [31:0] value;
    logic [31:0] received;
    answer_waiting_requests(victim);
    received = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      counter(c, RECEIVED, value);
      received += value;
    end
    if (received != 0)
      fail($sformatf("%0d descriptors of a flow in flight on its home were sent in batches", received));
  endtask

  task automatic test_steal();
    startup(1'b0);
    retire_startup_requests(0);

    // clusters 2 to 7 sit at level 2, cluster 0 is the only victim, cluster 1 the only thief
    configure(1'b0, 4, 64);
    u_processors.set_ready(8'hFD, NEVER, 0, 1);
    u_processors.set_ready(8'h02, ALWAYS, 100, 1);
    u_processors.set_latency(8'hFF, 8, 8);
    for (int c = 2; c < CLUSTERS; c++)
      for (int k = 0; k < 40; k++)
        send(hash_of(c, k), 8'd0);
    for (int k = 0; k < 200; k++)
      send(hash_of(0, k), 8'd0);
    wait_intake(1000);
    cycles(20);

    // uncontended steal with the victim dispatching
    u_processors.set_ready(8'h01, ALWAYS, 100, 1);
    reg_write(REG_CONTROL, 32'd1);
    cycles(30);
    reg_write(REG_CONTROL, 32'd0);
    cycles(40);
    steal_latency(1, "victim dispatching");

    // uncontended steal with the victim's ports taking one descriptor in ten cycles
    u_processors.set_ready(8'h02, NEVER, 0, 1);
    for (int k = 0; k < 40; k++)
      send(hash_of(1, k), 8'd0);
    u_processors.set_ready(8'h04, ALWAYS, 100, 1);
    u_processors.set_ready(8'h01, ONE_IN, 0, 10);
    for (int k = 0; k < 200; k++)
      send(hash_of(0, (200 + k) % 256), 8'd0);
    wait_intake(2000);
    cycles(40);
    reg_write(REG_CONTROL, 32'd1);
    cycles(60);
    reg_write(REG_CONTROL, 32'd0);
    cycles(40);
    steal_latency(2, "victim ports stalled");

    // contention: most traffic on a few flows of cluster 0
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_ready(8'h01, ONE_IN, 0, 8);
    u_processors.set_latency(8'hFF, 4, 40);
    configure(1'b1, 8, 24);
    pool.delete();
    for (int k = 0; k < 8; k++)
      pool.push_back(hash_of(0, 3 + 29 * k));
    shape = POOL;
    pool_percent = 55;
    traffic_on = 1'b1;
    cycles(1500);
    shape = HOT;
    hot_cluster = 0;
    hot_percent = 60;
    hot_buckets = 12;
    hot_first_bucket = 40;
    cycles(1500);
    drain(20000);
    print_steal_counters();
    audit_counters();
  endtask

  // order: random latencies and ready, younger completions first

  task automatic test_order();
    int unsigned rate;
    longint unsigned first;
    longint unsigned last;

    startup(1'b0);
    configure(1'b1, 4, 16);

    // pairs of one flow, the younger one completing a cycle before the older one
    u_processors.set_ready(8'hFF, NEVER, 0, 1);
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < cluster_count; c++) begin
        send(hash_of(c, r), 8'd14);
        send(hash_of(c, r), 8'd12);
      end
    end
    wait_intake(4000);
    cycles(10);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    measure_dispatch(24, rate, first, last);
    note($sformatf("younger-first completions: slowest cluster dispatched %0d per 1000 cycles", rate));
    if (rate < GOAL_PER_KCYCLE)
      fail($sformatf("with younger completions first the slowest cluster dispatched %0d per 1000 cycles", rate));
    drain(5000);

    // random service, flows that spread over processors and clusters
    pool.delete();
    for (int k = 0; k < 48; k++)
      pool.push_back(11'(random_below(2048)));
    shape = POOL;
    pool_percent = 80;
    u_processors.set_latency(8'hFF, 1, 48);
    u_classifier.gap_percent = 5;
    traffic_on = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      for (int c = 0; c < cluster_count; c++)
        u_processors.set_ready(8'(1 << c), RANDOM, 40 + random_below(61), 1);
      cycles(300);
    end
    drain(20000);
    print_steal_counters();
    audit_counters();
    for (int cls = 0; cls < 4; cls++)
      refused_steal_owner_served(cls);
    steal_owner_replacement(4);
    stolen_completions_out_of_order(7, 230, 250, 10, 30);
    stolen_completions_out_of_order(2, 202, 218, 10, 30);
    stolen_completions_out_of_order(5, 206, 242, 10, 30);
    stolen_completions_out_of_order(7, 230, 250, 1, 3);
  endtask

  // refuse: a full class queue behind a head owned by a thief, and a refused steal

  task automatic test_refuse();
    logic [10:0] owned;
    logic [10:0] single;
    int thief;
    int unsigned waited;
    int unsigned class1_base;
    int unsigned class2_base;
    logic [31:0] value;
    logic [31:0] received_before;
    logic [31:0] requests_before;
    logic [31:0] received_after;
    logic [31:0] requests_after;

    startup(1'b0);
    configure(1'b0, 4, 16);
    u_processors.hold = 1'b1;
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    u_processors.set_latency(8'hFF, 8, 8);

    // class 3 work fills what cluster 0 can take past its queues while its processors wait
    for (int k = 0; k < 20; k++)
      send(hash_of(0, 3 + 4 * k), 8'd0);
    cycles(30);

    // a thief takes the first descriptors of a class 0 flow and holds them
    owned = hash_of(0, 4);
    for (int k = 0; k < 48; k++)
      send(owned, HOLD_HINT);
    wait_intake(200);
    cycles(10);
    reg_write(REG_CONTROL, 32'd1);
    waited = 0;
    while (u_scoreboard.presented_for[0] < 8 && waited < 600) begin
      @(negedge core_clk);
      waited++;
    end
    reg_write(REG_CONTROL, 32'd0);

    // requests still outstanding end on the owned head
    cycles(150);
    if (u_scoreboard.presented_for[0] == 0) begin
      fail("no thief took the class 0 flow; the blocked queue case did not run");
      return;
    end
    thief = u_scoreboard.flow_owner[owned];
    note($sformatf("flow %03h is held on thief %0d with %0d descriptors", owned, thief, u_scoreboard.flow_busy[owned]));

    // other classes first, then class 0 beyond the queue's depth
    // the intake stalls once the class 0 queue is full, so these are queued without waiting
    for (int k = 0; k < 20; k++)
      void'(u_classifier.push(hash_of(0, 5 + 4 * k), 8'd0));
    for (int k = 0; k < 20; k++)
      void'(u_classifier.push(hash_of(0, 6 + 4 * k), 8'd0));
    for (int k = 0; k < 140; k++)
      void'(u_classifier.push(hash_of(0, 8 + 4 * (k % 60)), 8'd0));
    cycles(300);
    if (u_classifier.depth() == 0)
      fail("the class 0 queue of cluster 0 never filled");
    class1_base = u_scoreboard.class_presented_for[0][1];
    class2_base = u_scoreboard.class_presented_for[0][2];

    // the blocked class must not stop classes 1 and 2
    u_processors.set_ready(8'h01, ALWAYS, 100, 1);
    cycles(300);
    if (u_scoreboard.class_presented_for[0][1] - class1_base != 20 || u_scoreboard.class_presented_for[0][2] - class2_base != 20)
      fail($sformatf("with class 0 blocked, %0d of 20 class 1 and %0d of 20 class 2 descriptors of cluster 0 were presented",
                     u_scoreboard.class_presented_for[0][1] - class1_base, u_scoreboard.class_presented_for[0][2] - class2_base));
    if (u_scoreboard.flow_busy[owned] == 0 || u_scoreboard.flow_owner[owned] == 0)
      fail("the class 0 head flow was no longer held by its thief; the blocked queue case did not run");
    u_processors.hold = 1'b0;
    drain(5000);

    // a refused steal must not stop the victim dispatching its own flow
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    single = hash_of(0, 33);
    for (int k = 0; k < 120; k++)
      send(single, 8'd16);
    wait_intake(400);
    received_before = 0;
    requests_before = 0;
    for (int c = 1; c < cluster_count; c++) begin
      counter(c, RECEIVED, value);
      received_before += value;
      counter(c, REQUESTS, value);
      requests_before += value;
    end
    u_processors.set_ready(8'h01, ALWAYS, 100, 1);
    cycles(8);
    reg_write(REG_CONTROL, 32'd1);
    u_scoreboard.restart_gaps();
    waited = 0;
    while (u_scoreboard.accepted_for[0] - u_scoreboard.presented_for[0] >= 16 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    note($sformatf("victim's longest gap between dispatches while refusing steals: %0d cycles", u_scoreboard.longest_gap[0]));
    if (u_scoreboard.longest_gap[0] > STEAL_LIMIT)
      fail($sformatf("cluster 0 stopped dispatching its own flow for %0d cycles while steals were refused",
                     u_scoreboard.longest_gap[0]));
    reg_write(REG_CONTROL, 32'd0);
    drain(2000);
    received_after = 0;
    requests_after = 0;
    for (int c = 1; c < cluster_count; c++) begin
      counter(c, RECEIVED, value);
      received_after += value;
      counter(c, REQUESTS, value);
      requests_after += value;
    end
    if (requests_after == requests_before)
      fail("no steal request was raised against the victim's owned flow");
    if (received_after != received_before)
      fail($sformatf("%0d descriptors of a flow in flight on its home were stolen", received_after - received_before));
    refuse_behind_other_classes(7, 1, 9);
    refuse_behind_other_classes(1, 3, 11);
    grant_on_reloading_head();
    audit_counters();
    refused_steal_rate();
    refused_steal_short_credits(5);
    refused_steal_class_check();
    refused_steal_thief_head(1'b1);
    refused_steal_thief_head(1'b0);
    refused_steal_higher_class(1'b1);
    refused_steal_higher_class(1'b0);
    refused_steal_new_owner(1'b1);
    refused_steal_new_owner(1'b0);
  endtask

  // A refused issue of a flow of the blocked class on the home while the two other classes of 1
  // to 3 issue: the queue must wake once the thief's work of the flow has retired, with the other
  // classes still issuing, and on no other retire. Run for class 1 on cluster 7 and for class 3,
  // below both others in priority, on cluster 1, each with a bucket below 128.
  task automatic refuse_behind_other_classes(input int home, input int blocked, input int bucket);
    int filler [2];
    logic [10:0] owned;
    int unsigned ids [$];
    int unsigned stolen;
    int unsigned waited;
    int unsigned filler_base [2];
    int unsigned longest;
    logic [31:0] refused_before;
    logic [31:0] refused_after;

    if (bucket % 4 != blocked || blocked == 0) begin
      fail($sformatf("bucket %0d is not of class %0d, or class 0 asked for; the blocked class case did not run",
                     bucket, blocked));
      return;
    end
    filler[0] = (blocked == 1) ? 2 : 1;
    filler[1] = (blocked == 3) ? 2 : 3;
    owned = hash_of(home, bucket);
    configure(1'b0, 4, 16);
    u_processors.hold = 1'b1;
    u_processors.set_ready(8'(1 << home), NEVER, 0, 1);
    u_processors.set_latency(8'hFF, 4, 12);

    // work of the other classes fills the dispatcher of the waiting processors, then a thief takes
    // the first batch of the blocked class's flow and holds it
    for (int k = 0; k < 20; k++)
      send(hash_of(home, filler[1] + 4 * k), 8'd0);
    cycles(30);
    for (int k = 0; k < 24; k++)
      ids.push_back(u_classifier.push(owned, HOLD_HINT));
    wait_intake(200);
    cycles(10);
    reg_write(REG_CONTROL, 32'd1);
    waited = 0;
    while (u_scoreboard.presented_for[home] < 8 && waited < 600) begin
      @(negedge core_clk);
      waited++;
    end
    reg_write(REG_CONTROL, 32'd0);
    cycles(150);
    stolen = 0;
    while (stolen < ids.size() && u_scoreboard.state_of[ids[stolen]] >= 2)
      stolen++;
    if (stolen == 0 || stolen == ids.size() || u_scoreboard.port_of[ids[0]] / 4 == home) begin
      fail($sformatf("%0d of %0d descriptors of flow %03h stolen; the blocked class %0d case did not run",
                     stolen, ids.size(), owned, blocked));
      u_processors.hold = 1'b0;
      drain(4000);
      return;
    end
    note($sformatf("flow %03h is held on thief %0d with %0d descriptors", owned, u_scoreboard.port_of[ids[0]] / 4, stolen));

    // The home's own issue meets the held flow and blocks its class, and the two other classes
    // go on. Their traffic walks all 128 of their buckets in turn, so that none of their flows
    // reaches the held flow's sequence. A retire of theirs then never matches the sequence that
    // the blocked class waits for, and only the retire of the held flow itself can wake the queue.
    counter(home, REFUSED, refused_before);
    filler_base[0] = u_scoreboard.class_presented[home][filler[0]];
    filler_base[1] = u_scoreboard.class_presented[home][filler[1]];
    pool.delete();
    for (int k = 0; k < 64; k++) begin
      pool.push_back(hash_of(home, 4 * k + filler[0]));
      pool.push_back(hash_of(home, 4 * k + filler[1]));
    end
    shape = SWEEP;
    sweep_index = 0;
    traffic_hint = 8'd6;
    u_processors.set_ready(8'(1 << home), ALWAYS, 100, 1);
    // class 3 comes after both other classes in priority, so their traffic starts once its
    // queue has met the held flow
    if (blocked > filler[1])
      cycles(30);
    traffic_on = 1'b1;
    cycles(100);
    counter(home, REFUSED, refused_after);
    if (refused_after - refused_before != 1)
      fail($sformatf("cluster %0d refused %0d local issues of flow %03h while its work was held, expected 1",
                     home, refused_after - refused_before, owned));
    if (u_scoreboard.class_presented[home][filler[0]] == filler_base[0] || u_scoreboard.class_presented[home][filler[1]] == filler_base[1])
      fail($sformatf("cluster %0d did not serve classes %0d and %0d while class %0d was blocked", home,
                     filler[0], filler[1], blocked));

    // The thief's work retires while the other classes still issue. Class 3 comes after both of
    // them in priority, so their traffic stops here and only their queued work goes on issuing.
    if (blocked > filler[1])
      traffic_on = 1'b0;
    u_processors.hold = 1'b0;
    waited = 0;
    while (u_scoreboard.state_of[ids[stolen - 1]] != 4 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    waited = 0;
    while (u_scoreboard.state_of[ids[stolen]] < 2 && waited < 64) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scoreboard.state_of[ids[stolen - 1]] != 4)
      fail($sformatf("the held work of flow %03h did not retire", owned));
    else if (u_scoreboard.state_of[ids[stolen]] < 2)
      fail($sformatf("class %0d of cluster %0d was still blocked 64 cycles after the thief's work of flow %03h retired",
                     blocked, home, owned));
    traffic_on = 1'b0;
    traffic_hint = 8'd0;
    drain(4000);

    // one refusal in all: the class did not wake while the thief still held the flow
    counter(home, REFUSED, refused_after);
    if (refused_after - refused_before != 1)
      fail($sformatf("cluster %0d refused %0d local issues of flow %03h in the whole case, expected 1",
                     home, refused_after - refused_before, owned));
    longest = 0;
    foreach (pool[k])
      if (u_scoreboard.flow_seq[pool[k]] > longest)
        longest = u_scoreboard.flow_seq[pool[k]];
    if (longest >= stolen)
      fail($sformatf("a class %0d or %0d flow of cluster %0d reached sequence %0d, not below the %0d of flow %03h; the wake-up case did not run",
                     filler[0], filler[1], home, longest, stolen, owned));
  endtask

  // grants that reach cluster 1 while the head of its fullest queue is read again after a local
  // refusal: the thief owns the flow at the head, so every grant must carry descriptors, and the
  // thief raises exactly one request for each
  task automatic grant_on_reloading_head();
    localparam int VICTIM = 1;
    localparam int THIEF = 2;
    localparam int PERIOD = 200;
    localparam logic [7:0] LATENCY = 8'd240;
    localparam int FIRST_OFFSET = 3;
    localparam int OFFSETS = 8;
    logic [10:0] flow;
    int unsigned ids [3];
    int unsigned waited;
    longint unsigned start;
    logic [31:0] requests_before;
    logic [31:0] requests_after;

    flow = hash_of(VICTIM, 8);
    answer_waiting_requests(5);

    // every other cluster keeps one descriptor queued behind the four that its dispatcher holds
    // for waiting processors, which keeps it at level 2 with STEAL_LOW 1 and STEAL_HIGH 3; the
    // victim's dispatcher is full as well
    configure(1'b0, 1, 3);
    u_processors.set_ready(8'hFF, NEVER, 0, 1);
    u_processors.set_ready(8'(1 << THIEF), ALWAYS, 100, 1);
    u_processors.set_latency(8'hFF, 8, 8);
    for (int c = 0; c < CLUSTERS; c++)
      if (c != THIEF)
        for (int k = 0; k < ((c == VICTIM) ? 4 : 5); k++)
          send(hash_of(c, 2 + 4 * k), 8'd0);
    wait_intake(200);
    cycles(20);

    // the first batch gives the flow to the thief
    for (int k = 0; k < 3; k++)
      ids[k] = u_classifier.push(flow, LATENCY);
    wait_intake(100);
    cycles(10);
    reg_write(REG_CONTROL, 32'd1);
    waited = 0;
    while (u_scoreboard.state_of[ids[2]] < 2 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scoreboard.state_of[ids[2]] < 2 || u_scoreboard.port_of[ids[2]] / 4 != THIEF) begin
      fail($sformatf("flow %03h did not go to thief %0d; the reloading head case did not run", flow, THIEF));
      drain(4000);
      return;
    end
    cycles(20);
    counter(THIEF, REQUESTS, requests_before);

    // The third descriptor raises the victim to level 3, and its processors take the dispatcher's
    // work an offset later, when its own issue meets the flow still in flight on the thief. With
    // the present latencies the refusal falls in the cycle before the batch starts at offset 6 and
    // in its first cycle at offset 7, and the sweep goes three offsets beyond on either side.
    for (int trial = 0; trial < OFFSETS; trial++) begin
      start = now();
      ids[0] = u_classifier.push(flow, LATENCY);
      ids[1] = u_classifier.push(flow, LATENCY);
      while (now() < start + 20)
        @(posedge core_clk);
      ids[2] = u_classifier.push(flow, LATENCY);
      while (now() < start + 20 + FIRST_OFFSET + trial)
        @(posedge core_clk);
      u_processors.set_ready(8'(1 << VICTIM), ALWAYS, 100, 1);
      waited = 0;
      while (u_scoreboard.state_of[ids[2]] < 2 && waited < 120) begin
        @(negedge core_clk);
        waited++;
      end
      for (int k = 0; k < 3; k++)
        if (u_scoreboard.state_of[ids[k]] < 2 || u_scoreboard.port_of[ids[k]] / 4 != THIEF)
          fail($sformatf("offset %0d: descriptor %0d of flow %03h was not stolen by thief %0d", FIRST_OFFSET + trial,
                         k, flow, THIEF));

      // the victim's dispatcher fills again
      u_processors.set_ready(8'(1 << VICTIM), NEVER, 0, 1);
      for (int k = 0; k < 4; k++) begin
        send(hash_of(VICTIM, 2 + 4 * k), 8'd0);
        cycles(2);
      end
      cycles(10);
      counter(THIEF, REQUESTS, requests_after);
      if (requests_after - requests_before != 1)
        fail($sformatf("offset %0d: thief %0d raised %0d requests for one batch of its own flow", FIRST_OFFSET + trial,
                       THIEF, requests_after - requests_before));
      requests_before = requests_after;
      while (now() < start + PERIOD)
        @(posedge core_clk);
    end
    reg_write(REG_CONTROL, 32'd0);
    drain(4000);
  endtask

  // align: alignments between retire and issue, and the protocol model cases

  task automatic play(input logic [10:0] hashes [$], input logic [7:0] hints [$], input int offsets [$]);
    longint unsigned base;
    base = now();
    for (int i = 0; i < hashes.size(); i++) begin
      while (now() < base + 64'(offsets[i]))
        @(posedge core_clk);
      void'(u_classifier.push(hashes[i], hints[i]));
    end
  endtask

  // a retire of (b, s) in the cycle in which s + 1 reserves its window entry
  task automatic reserve_against_retire();
    logic [10:0] hashes [$];
    logic [7:0] hints [$];
    int offsets [$];
    for (int round = 0; round < 10; round++) begin
      hashes.delete();
      hints.delete();
      offsets.delete();
      for (int c = 0; c < cluster_count; c++) begin
        hashes.push_back(hash_of(c, 40 + round));
        hints.push_back(8'(2 + (round % 5) * 8 + c));
        offsets.push_back(c);
      end
      for (int c = 0; c < cluster_count; c++) begin
        hashes.push_back(hash_of(c, 40 + round));
        hints.push_back(8'd3);
        offsets.push_back(24 + c);
      end
      for (int c = 0; c < CLUSTERS && round >= 5; c++) begin
        hashes.push_back(hash_of(c, 40 + round));
        hints.push_back(8'd3);
        offsets.push_back(32 + c);
      end
      play(hashes, hints, offsets);
      cycles(80);
    end
  endtask

  // a chained retire from the window against an arriving head completion
  task automatic chain_against_head();
    logic [10:0] hashes [$];
    logic [7:0] hints [$];
    int offsets [$];
    for (int round = 0; round < 2; round++) begin
      hashes.delete();
      hints.delete();
      offsets.delete();
      for (int c = 0; c < cluster_count; c++) begin
        hashes.push_back(hash_of(c, 80 + round));
        hints.push_back(8'd20);
        offsets.push_back(3 * c);
        hashes.push_back(hash_of(c, 80 + round));
        hints.push_back(8'd16);
        offsets.push_back(3 * c + 1);
        hashes.push_back(hash_of(c, 90 + round));
        hints.push_back(8'(10 + round * 8 + c));
        offsets.push_back(3 * c + 2);
      end
      play(hashes, hints, offsets);
      cycles(80);
    end
  endtask

  // counterexamples of the protocol models, one case each

  // M1: d0 then d1 of one flow with an intake gap of 0 to 16 cycles, forty times on every cluster
  task automatic model_gap_sweep();
    logic [10:0] slot_hash [64];
    logic [7:0] slot_hint [64];
    bit slot_used [64];
    logic [10:0] hashes [$];
    logic [7:0] hints [$];
    int offsets [$];
    int unsigned behind [CLUSTERS];

    configure(1'b1, 1, 2);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    for (int t = 0; t < 40; t++) begin
      for (int n = 0; n < 64; n++)
        slot_used[n] = 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        int gap;
        int first;
        gap = (t + 2 * c) % 17;
        first = 0;
        while (slot_used[first] || slot_used[first + 1 + gap])
          first++;
        slot_used[first] = 1'b1;
        slot_hash[first] = hash_of(c, 110);
        slot_hint[first] = 8'd5;
        slot_used[first + 1 + gap] = 1'b1;
        slot_hash[first + 1 + gap] = hash_of(c, 110);
        slot_hint[first + 1 + gap] = 8'd5;
      end
      hashes.delete();
      hints.delete();
      offsets.delete();
      for (int n = 0; n < 64; n++) begin
        if (slot_used[n]) begin
          hashes.push_back(slot_hash[n]);
          hints.push_back(slot_hint[n]);
          offsets.push_back(n);
        end
      end
      play(hashes, hints, offsets);
      cycles(30);
    end

    // every cluster still issues a descriptor behind one of its flow in flight
    for (int c = 0; c < CLUSTERS; c++) begin
      void'(u_classifier.push(hash_of(c, 120), 8'd60));
      behind[c] = u_classifier.push(hash_of(c, 120), 8'd1);
    end
    cycles(40);
    for (int c = 0; c < CLUSTERS; c++)
      if (u_scoreboard.state_of[behind[c]] < 2)
        fail($sformatf("after the gap sweep cluster %0d no longer issues a descriptor behind one in flight", c));
    cycles(80);
  endtask

  // M2: a thief returns d0 and d1 around the cycle in which stage 2 of the home takes d2
  task automatic model_returned_steal();
    configure(1'b1, 1, 2);
    for (int t = 0; t < 32; t++) begin
      int k;
      int delay;
      int home;
      logic [10:0] flow;
      int unsigned d0;
      int unsigned d1;
      int unsigned d2;
      int unsigned later;
      int unsigned waited;
      longint unsigned returned;
      k = (t < 16) ? 4 : 8;
      delay = t % 16;
      home = t % CLUSTERS;
      flow = hash_of(home, 132 + 4 * (t / CLUSTERS));
      cycles(4);
      u_processors.set_ready(8'(1 << home), NEVER, 0, 1);
      for (int n = 0; n < 24; n++)
        send(hash_of(home, 3 + 4 * n), 8'd1);
      wait_intake(200);
      cycles(10);
      d0 = u_classifier.push(flow, 8'd60);
      d1 = u_classifier.push(flow, 8'(60 + delay));
      waited = 0;
      while ((u_scoreboard.state_of[d0] < 2 || u_scoreboard.state_of[d1] < 2) && waited < 600) begin
        @(negedge core_clk);
        waited++;
      end
      if (u_scoreboard.state_of[d1] < 2 || u_scoreboard.port_of[d1] / 4 == home) begin
        fail($sformatf("M2 case %0d: d0 and d1 of flow %03h were not stolen", t, flow));
        u_processors.set_ready(8'(1 << home), ALWAYS, 100, 1);
        continue;
      end
      // d0 comes back 60 cycles after it was presented and d1 up to 15 cycles later, so that d1 retires
      // before, in or after the cycle in which stage 2 takes d2. The home's own work drains first, so
      // that its completions do not delay d1, and no further steal may take d2 out of a queue that
      // stays blocked.
      returned = now() + 60;
      u_processors.set_ready(8'(1 << home), ALWAYS, 100, 1);
      reg_write(REG_STEAL_HIGH, 32'd1023);
      while (now() + 64'(k) < returned + 12)
        @(posedge core_clk);
      d2 = u_classifier.push(flow, 8'd1);
      waited = 0;
      while (u_scoreboard.state_of[d1] != 4 && waited < 600) begin
        @(negedge core_clk);
        waited++;
      end
      later = u_classifier.push(flow, 8'd1);
      waited = 0;
      while ((u_scoreboard.state_of[d2] < 2 || u_scoreboard.state_of[later] < 2) && waited < 64) begin
        @(negedge core_clk);
        waited++;
      end
      if (u_scoreboard.state_of[d2] < 2 || u_scoreboard.state_of[later] < 2)
        fail($sformatf("M2 case %0d: flow %03h was not served within 64 cycles after d1 left egress", t, flow));
      cycles(40);
      reg_write(REG_STEAL_HIGH, 32'd2);
    end
  endtask

  // M3: eight descriptors of one flow on consecutive intake cycles
  task automatic model_consecutive();
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_latency(8'hFF, 6, 6);
    for (int c = 0; c < CLUSTERS; c++)
      for (int n = 0; n < 8; n++)
        send(hash_of(c, 150), 8'd0);
    cycles(80);
  endtask

  // M4: a steal meets a head whose flow its home owns
  task automatic model_owned_head();
    int home;
    logic [10:0] flow;
    int unsigned d0;
    int unsigned d1;
    int unsigned d2;
    int unsigned waited;
    logic [31:0] refused_before;
    logic [31:0] refused_after;

    home = 5;
    flow = hash_of(home, 160);
    configure(1'b1, 1, 2);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.hold = 1'b1;
    d0 = u_classifier.push(flow, 8'd254);
    waited = 0;
    while (u_scoreboard.state_of[d0] < 2 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    for (int n = 0; n < 31; n++)
      send(hash_of(home, 161 + 4 * n), HOLD_HINT);
    for (int n = 0; n < 16; n++)
      send(hash_of(home, 165 + 4 * (31 + n) % 88), 8'd1);
    wait_intake(200);
    counter(home, REFUSED, refused_before);
    d1 = u_classifier.push(flow, 8'd1);
    d2 = u_classifier.push(flow, 8'd1);
    cycles(60);
    u_processors.hold = 1'b0;
    waited = 0;
    while ((u_scoreboard.state_of[d1] < 2 || u_scoreboard.state_of[d2] < 2) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scoreboard.state_of[d1] < 2 || u_scoreboard.state_of[d2] < 2)
      fail("M4: d1 and d2 were not presented");
    else if (u_scoreboard.state_of[d0] != 2)
      fail("M4: d1 and d2 waited for the completion of d0");
    counter(home, REFUSED, refused_after);
    if (refused_after != refused_before)
      fail($sformatf("M4: %0d local issues refused on cluster %0d, which owns the flow", refused_after - refused_before, home));
    cycles(300);
  endtask

  // M8: a flow refused to a thief while its home owns it is offered to thieves again once its
  // work has retired. d0 runs for 200 cycles on the home, whose ports then wait with its
  // dispatcher full, so d1 and d2 cannot be issued locally and are refused to every thief
  // until d0 completes. The counters are read outside the scenario, since reading them takes
  // some 230 cycles.
  task automatic model_refused_flow_idle();
    int home;
    logic [10:0] flow;
    int unsigned ids [3];
    int unsigned waited;
    logic [31:0] requests_before;
    logic [31:0] requests_after;

    home = 6;
    flow = hash_of(home, 180);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    thief_requests(home, requests_before);
    ids[0] = u_classifier.push(flow, 8'd200);
    waited = 0;
    while (u_scoreboard.state_of[ids[0]] < 2 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    u_processors.set_ready(8'(1 << home), NEVER, 0, 1);
    for (int n = 0; n < 4; n++)
      send(hash_of(home, 185 + 4 * n), 8'd1);
    cycles(20);
    ids[1] = u_classifier.push(flow, 8'd1);
    ids[2] = u_classifier.push(flow, 8'd1);
    cycles(10);
    if (u_scoreboard.state_of[ids[0]] != 2)
      fail($sformatf("M8: id %0d of flow %03h was not in service when ids %0d and %0d arrived",
                     ids[0], flow, ids[1], ids[2]));

    waited = 0;
    while ((u_scoreboard.state_of[ids[1]] < 2 || u_scoreboard.state_of[ids[2]] < 2) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scoreboard.state_of[ids[1]] < 2 || u_scoreboard.state_of[ids[2]] < 2)
      fail($sformatf("M8: flow %03h, idle after id %0d completed, was not stolen while cluster %0d's ports waited",
                     flow, ids[0], home));
    else if (u_scoreboard.port_of[ids[1]] / 4 == home || u_scoreboard.port_of[ids[2]] / 4 == home)
      fail($sformatf("M8: flow %03h was presented on its home, cluster %0d, whose ports were not ready", flow, home));

    // each reply, empty or not, is followed by a new request of its thief
    thief_requests(home, requests_after);
    if (requests_after - requests_before < 8)
      fail($sformatf("M8: %0d steal requests while flow %03h waited at cluster %0d; too few refused grants",
                     requests_after - requests_before, flow, home));
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    cycles(300);
  endtask

  // window pressure: non-head descriptors of many flows, some of them stolen
  task automatic window_pressure();
    configure(1'b1, 4, 8);
    u_processors.set_ready(8'h08, NEVER, 0, 1);
    for (int k = 0; k < 30; k++)
      for (int n = 0; n < 3; n++)
        send(hash_of(3, 100 + k), 8'd60);
    wait_intake(400);
    u_processors.set_ready(8'h08, ALWAYS, 100, 1);
    cycles(400);
  endtask

  task automatic protocol_model_cases();
    model_gap_sweep();
    model_returned_steal();
    model_consecutive();
    model_owned_head();
    model_refused_flow_idle();
    window_pressure();
    configure(1'b0, 4, 16);
  endtask

  task automatic test_align();
    startup(1'b0);
    configure(1'b0, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    reserve_against_retire();
    chain_against_head();
    protocol_model_cases();
    drain(4000);
    audit_counters();
  endtask

  // backpressure: egress and completion crossbar back-pressure

  // Every cluster fills its reorder window with chains that wait behind a stalled egress. The
  // first descriptor of each of 24 flows runs for 220 cycles, long enough for the second one to
  // take a window entry while the first is in flight. The first ones retire and the second ones
  // are held until egress has stopped. Their completions then arrive in flow order, the first
  // three fill the egress stage and the retire register, and the other 21 wait at once with their
  // chain ready, to be picked one at a time when egress runs again. The case follows a core
  // reset, after which every window hands out its entries in order, so that the waiting chains
  // take the upper entries from entry 4 on.
  task automatic chains_behind_stalled_egress();
    localparam int FLOWS = 24;
    localparam int BOUND = 64;
    int unsigned first [CLUSTERS][FLOWS];
    int unsigned second [CLUSTERS][FLOWS];
    int unsigned waited;
    int unsigned left;
    int unsigned retired [CLUSTERS];
    longint unsigned restart;

    configure(1'b0, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.hold = 1'b1;
    for (int k = 0; k < FLOWS; k++)
      for (int c = 0; c < CLUSTERS; c++)
        first[c][k] = u_classifier.push(hash_of(c, 4 * k), 8'd220);
    for (int k = 0; k < FLOWS; k++)
      for (int c = 0; c < CLUSTERS; c++)
        second[c][k] = u_classifier.push(hash_of(c, 4 * k), HOLD_HINT);

    // the first descriptors retire while the second ones are held
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      left = 0;
      for (int c = 0; c < CLUSTERS; c++)
        for (int k = 0; k < FLOWS; k++)
          if (u_scoreboard.state_of[first[c][k]] != 4 || u_scoreboard.state_of[second[c][k]] != 2)
            left++;
    end while (left != 0 && waited < 1000);
    if (left != 0) begin
      fail($sformatf("%0d of %0d flows did not retire their first descriptor with the second one held; the waiting chain case did not run",
                     left, CLUSTERS * FLOWS));
      u_processors.hold = 1'b0;
      drain(4000);
      return;
    end

    // the held completions arrive behind the stalled egress
    set_egress(8'hFF, NEVER, 0);
    cycles(4);
    u_processors.hold = 1'b0;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      left = 0;
      for (int c = 0; c < CLUSTERS; c++)
        for (int k = 0; k < FLOWS; k++)
          if (u_scoreboard.state_of[second[c][k]] != 3)
            left++;
    end while (left != 0 && waited < 200);
    cycles(10);
    if (left != 0)
      fail($sformatf("%0d held completions were not taken while egress was stalled", left));

    // every waiting chain leaves within the bound
    set_egress(8'hFF, ALWAYS, 100);
    restart = now();
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      left = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        retired[c] = 0;
        for (int k = 0; k < FLOWS; k++)
          if (u_scoreboard.state_of[second[c][k]] == 4)
            retired[c]++;
        left += FLOWS - retired[c];
      end
    end while (left != 0 && waited < BOUND);
    for (int c = 0; c < CLUSTERS; c++)
      if (retired[c] != FLOWS)
        fail($sformatf("cluster %0d retired %0d of %0d waiting chains within %0d cycles of its egress running again",
                       c, retired[c], FLOWS, BOUND));
    note($sformatf("%0d waiting chains left egress in %0d cycles", CLUSTERS * FLOWS - left, now() - restart));
    drain(2000);
  endtask

  task automatic test_backpressure();
    startup(1'b0);
    configure(1'b1, 8, 24);
    u_processors.set_latency(8'hFF, 4, 24);

    // cluster 0's egress stops while thieves hold its flows
    shape = HOT;
    hot_cluster = 0;
    hot_percent = 70;
    hot_buckets = 0;
    set_egress(8'h01, NEVER, 0);
    set_egress(8'hFE, RANDOM, 60);
    traffic_on = 1'b1;
    cycles(1000);
    if (u_scoreboard.stolen_on[1] + u_scoreboard.stolen_on[2] + u_scoreboard.stolen_on[3] + u_scoreboard.stolen_on[4]
        + u_scoreboard.stolen_on[5] + u_scoreboard.stolen_on[6] + u_scoreboard.stolen_on[7] == 0)
      fail("no flow of cluster 0 was stolen while its egress was stalled");
    set_egress(8'h01, ALWAYS, 100);
    cycles(800);

    // every egress and processor toggles
    shape = HOT;
    hot_percent = 50;
    rotate_period = 200;
    set_egress(8'hFF, RANDOM, 30);
    u_processors.set_ready(8'hFF, RANDOM, 70, 1);
    cycles(1500);

    // every egress stops
    set_egress(8'hFF, NEVER, 0);
    cycles(400);
    set_egress(8'hFF, ALWAYS, 100);
    cycles(200);
    drain(20000);
    print_steal_counters();
    audit_counters();
    sram_fail_run(WITHDRAW, "backpressure");
    core_reset(16);
    wait_sweep();
    chains_behind_stalled_egress();
  endtask

  // registers: AHB register map and responses

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    int response;
    u_ahb.transfer(write, address, size, 32'hFFFF_FFFF, data, response);
    if (response != ERROR)
      fail($sformatf("%s (%s of %03h, size %0d) got %s", what, write ? "write" : "read", address, size,
                     u_ahb.response_name(response)));
  endtask

  task automatic check_defaults(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CONTROL, 32'h1, what);
    reg_expect(REG_STEAL_LOW, 32'h4, what);
    reg_expect(REG_STEAL_HIGH, 32'h10, what);
    reg_expect(REG_COUNTER_SELECT, 32'h0, what);
    reg_expect(REG_BIST_FAIL, 32'h0, what);
    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, what);
    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, what);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] data1;
    logic [31:0] earlier;
    int response;
    int response1;
    logic [11:0] unmapped [$];

    startup(1'b0);

    // reset values
    check_defaults("reset value");
    reg_expect(REG_STATUS, 32'h0000_00FF, "reset value");
    reg_expect(REG_COUNTER_VALUE, 32'h0, "reset value");

    // read and write, fields only
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    for (int r = 0; r < 2; r++) begin
      logic [11:0] address;
      address = (r == 0) ? REG_STEAL_LOW : REG_STEAL_HIGH;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h3FF, "steal threshold");
      reg_write(address, 32'h0000_0155);
      reg_expect(address, 32'h155, "steal threshold");
      reg_write(address, 32'hFFFF_FEAA);
      reg_expect(address, 32'h2AA, "steal threshold");
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0, "steal threshold");
    end
    reg_write(REG_COUNTER_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_COUNTER_SELECT, 32'h77, "COUNTER_SELECT");
    reg_write(REG_COUNTER_SELECT, 32'h25);
    reg_expect(REG_COUNTER_SELECT, 32'h25, "COUNTER_SELECT");
    reg_write(REG_COUNTER_SELECT, 32'h52);
    reg_expect(REG_COUNTER_SELECT, 32'h52, "COUNTER_SELECT");
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_STEAL_LOW, 32'h4);
    reg_write(REG_STEAL_HIGH, 32'h10);
    reg_write(REG_COUNTER_SELECT, 32'h0);

    // writes to read-only registers are ignored
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_COUNTER_VALUE, 32'h1234_5678);
    reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    reg_write(REG_BIST_SRAM_FAIL_LOW, 32'hFFFF_FFFF);
    reg_write(REG_BIST_SRAM_FAIL_HIGH, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "read-only");
    reg_expect(REG_STATUS, 32'h0000_00FF, "read-only");
    reg_expect(REG_COUNTER_VALUE, 32'h0, "read-only");
    reg_expect(REG_BIST_FAIL, 32'h0, "read-only");
    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, "read-only");
    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, "read-only");

    // size and alignment
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, REG_ID, 3'(size), "bad size");
        expect_error(1'b1, REG_STEAL_LOW, 3'(size), "bad size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, REG_ID + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b1, REG_STEAL_LOW + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b1, 12'hFFC + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b0, REG_BIST_SRAM_FAIL_LOW + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b1, REG_BIST_SRAM_FAIL_HIGH + 12'(offset), 3'd2, "unaligned");
    end
    check_defaults("after ERROR responses");

    // addresses outside the map
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h104, 12'h108,
                 12'h204, 12'h404, 12'h7FC, 12'h800, 12'h804, 12'hC10, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped");
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped");
    end
    check_defaults("after writes outside the map");

    // bus cycles that are not transfers
    u_ahb.unselected(2'b10, 1'b0, REG_CONTROL, 32'h0);
    u_ahb.unselected(2'b00, 1'b1, REG_CONTROL, 32'h0);
    u_ahb.unselected(2'b01, 1'b1, REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h1, "no transfer");

    // pipelined transfers keep AHB order
    u_ahb.pipelined(1'b1, REG_STEAL_LOW, 32'h7, 1'b0, REG_STEAL_LOW, 32'h0, data, response, data1, response1);
    if (response != OKAY || response1 != OKAY || data1 != 32'h7)
      fail($sformatf("write then read of STEAL_LOW back to back: %s, %s with %08h",
                     u_ahb.response_name(response), u_ahb.response_name(response1), data1));
    u_ahb.pipelined(1'b0, REG_ID, 32'h0, 1'b0, REG_STEAL_HIGH, 32'h0, data, response, data1, response1);
    if (response != OKAY || response1 != OKAY || data != ID_VALUE || data1 != 32'h10)
      fail($sformatf("two reads back to back gave %08h and %08h", data, data1));
    u_ahb.pipelined(1'b1, REG_STEAL_HIGH, 32'h21, 1'b1, REG_STEAL_LOW, 32'h9, data, response, data1, response1);
    reg_expect(REG_STEAL_HIGH, 32'h21, "back-to-back writes");
    reg_expect(REG_STEAL_LOW, 32'h9, "back-to-back writes");

    // an address phase waiting behind another slave
    u_ahb.behind_wait(1'b1, REG_STEAL_HIGH, 32'h33, 3, data, response);
    if (response != OKAY)
      fail("write behind wait states of another slave failed");
    reg_expect(REG_STEAL_HIGH, 32'h33, "write behind wait states");
    u_ahb.behind_wait(1'b0, REG_ID, 32'h0, 5, data, response);
    if (response != OKAY || data != ID_VALUE)
      fail($sformatf("read behind wait states of another slave gave %08h", data));
    reg_write(REG_STEAL_LOW, 32'h4);
    reg_write(REG_STEAL_HIGH, 32'h10);

    // every counter starts at zero but the request raised after the sweep
    for (int c = 0; c < cluster_count; c++)
      for (int k = 0; k < 8; k++) begin
        counter(c, k, data);
        if (data != ((k == REQUESTS) ? 1 : 0))
          fail($sformatf("counter %0d of cluster %0d is %0d after reset", k, c, data));
      end

    // the counter is read at the access
    u_processors.set_latency(8'hFF, 2, 20);
    shape = UNIFORM;
    traffic_on = 1'b1;
    cycles(100);
    counter(5, PRESENTED, earlier);
    cycles(200);
    reg_read(REG_COUNTER_VALUE, data);
    if (data <= earlier)
      fail($sformatf("counter 0 of cluster 5 went from %0d to %0d during traffic", earlier, data));
    drain(4000);
    audit_counters();
    sram_fail_run(WITHDRAW, "registers");

    // every transfer during a core reset and its sweep gets ERROR
    reg_write(REG_STEAL_LOW, 32'h6);
    fork
      core_reset(40);
      begin
        cycles(20);
        expect_error(1'b0, REG_ID, 3'd2, "read during core reset");
        expect_error(1'b1, REG_STEAL_LOW, 3'd2, "write during core reset");
      end
    join
    cycles(12);
    expect_error(1'b0, REG_STATUS, 3'd2, "read during the sweep");
    wait_sweep();
    check_defaults("after core reset");
    bist_status_core_reset();
  endtask

  // bist: memory BIST through the TAP

  task automatic bist_status(output logic [49:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    u_jtag.shift_dr(50, 64'h0, out);
    status = out[49:0];
  endtask

  task automatic bist_request(input bit value, output bit previous);
    logic [3:0] captured;
    logic [63:0] out;
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    u_jtag.shift_dr(1, 64'(value), out);
    previous = out[0];
  endtask

  task automatic idcode_check(input string what);
    logic [63:0] out;
    u_jtag.shift_dr(32, 64'h0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("%s: IDCODE reads %08h", what, out[31:0]));
  endtask

  // full run of memory BIST, checked on the TAP and the STATUS register
  task automatic run_bist(input string what);
    logic [49:0] status;
    logic [31:0] data;
    bit previous;
    bit running_seen;
    longint unsigned started;
    longint unsigned running_from;
    longint unsigned running_time;
    int polls;

    bist_request(1'b1, previous);
    if (previous)
      fail($sformatf("%s: BIST_CTRL captured a request that was not written", what));
    started = now();
    reg_read(REG_STATUS, data);
    running_seen = data[8];

    // STATUS is read without pause, from the first read that shows BIST running to the first
    // that shows it done
    running_from = running_seen ? now() : 0;
    for (int n = 0; n < 200 && !data[9]; n++) begin
      reg_read(REG_STATUS, data);
      if (data[8] && running_from == 0)
        running_from = now();
    end
    running_time = now() - running_from;
    note($sformatf("%s: STATUS showed BIST running for about %0d core cycles", what, running_time));
    if (running_from == 0 || !data[9])
      fail($sformatf("%s: STATUS did not show BIST running and then done", what));
    else if (running_time < BIST_LOW || running_time > BIST_HIGH)
      fail($sformatf("%s: BIST ran for about %0d cycles, March C- over 128 addresses takes %0d to %0d",
                     what, running_time, BIST_LOW, BIST_HIGH));
    running_seen |= running_from != 0;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 12) begin
      bist_status(status);
      reg_read(REG_STATUS, data);
      running_seen |= data[8];
      polls++;
    end
    note($sformatf("%s: BIST ended after about %0d core cycles", what, now() - started));
    if (!status[0])
      fail($sformatf("%s: BIST did not finish", what));
    if (status[1])
      fail($sformatf("%s: BIST reports done and running together", what));
    note($sformatf("%s: BIST_STATUS fail flags %012h", what, status[49:2]));
    if (status[49:2] != planted)
      fail($sformatf("%s: BIST failed SRAMs %012h, expected %012h", what, status[49:2], planted));
    if (!running_seen)
      fail($sformatf("%s: STATUS never showed BIST running", what));
    reg_read(REG_STATUS, data);
    if (data[10:8] != {|planted, 2'b10})
      fail($sformatf("%s: STATUS after BIST is %08h", what, data));
    reg_expect(REG_BIST_FAIL, 32'(planted_clusters), what);
    sram_fail_expect(planted, what);

    // the request must fall before the next run; done clears then
    bist_request(1'b0, previous);
    if (!previous)
      fail($sformatf("%s: BIST_CTRL did not capture the request bit", what));
    u_jtag.idle(4);
    bist_status(status);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: BIST_STATUS %0b after the request fell", what, status[1:0]));
    reg_read(REG_STATUS, data);
    if (data[10:8] != 3'b000)
      fail($sformatf("%s: STATUS %08h after the request fell", what, data));
    if (status[49:2] != '0)
      fail($sformatf("%s: BIST_STATUS keeps fail flags %012h after the request fell", what, status[49:2]));
    reg_expect(REG_BIST_FAIL, 32'h0, $sformatf("%s, after the request fell", what));
    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, $sformatf("%s, after the request fell", what));
    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, $sformatf("%s, after the request fell", what));
  endtask

  // BIST_SRAM_FAIL_LOW and BIST_SRAM_FAIL_HIGH

  localparam int WITHDRAW = 0;
  localparam int STRADDLE = 1;
  localparam int LOGIC_RESET = 2;
  localparam int TAP_RESET = 3;
  localparam int CORE_RESET = 4;
  localparam int BIST_POLLS = 200;

  // STATUS, both halves and STATUS again, the order that software follows
  task automatic sram_fail_read(output logic [31:0] first, output logic [47:0] result, output logic [31:0] last);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_STATUS, first);
    reg_read(REG_BIST_SRAM_FAIL_LOW, low);
    reg_read(REG_BIST_SRAM_FAIL_HIGH, high);
    reg_read(REG_STATUS, last);
    if (high[31:16] != 16'h0)
      fail($sformatf("BIST_SRAM_FAIL_HIGH reads %08h, bits 31 to 16 set", high));
    result = {high[15:0], low};
  endtask

  // a finished run: the result while done reads 1, and writes to both halves ignored
  task automatic sram_fail_expect(input logic [47:0] expected, input string what);
    logic [31:0] first;
    logic [31:0] last;
    logic [47:0] result;
    sram_fail_read(first, result, last);
    note($sformatf("%s: BIST_SRAM_FAIL_HIGH and _LOW read %04h %08h", what, result[47:32], result[31:0]));
    if (!first[9] || !last[9])
      fail($sformatf("%s: STATUS %08h and %08h around the result, done expected", what, first, last));
    else if (result != expected)
      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h, expected %012h", what, result, expected));
    reg_write(REG_BIST_SRAM_FAIL_LOW, ~expected[31:0]);
    reg_write(REG_BIST_SRAM_FAIL_HIGH, 32'(~expected[47:32]));
    sram_fail_read(first, result, last);
    if (!first[9] || !last[9] || result != expected)
      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h after writes to it, STATUS %08h and %08h",
                     what, result, first, last));
  endtask

  // both halves zero, with BIST idle
  task automatic sram_fail_clear_check(input string what);
    logic [31:0] first;
    logic [31:0] last;
    logic [47:0] result;
    sram_fail_read(first, result, last);
    if (first[10:8] != 3'b000 || last[10:8] != 3'b000)
      fail($sformatf("%s: STATUS %08h and %08h, BIST idle expected", what, first, last));
    if (result != '0)
      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h", what, result));
  endtask

  // a run to its end; the halves are read once well into the run, when the clusters already
  // hold their fail flags
  task automatic sram_fail_finish(input string what);
    logic [31:0] first;
    logic [31:0] last;
    logic [47:0] result;
    bit previous;
    u_jtag.to_idle();
    bist_request(1'b1, previous);
    cycles(900);
    sram_fail_read(first, result, last);
    if (!first[8] || !last[8])
      fail($sformatf("%s: STATUS %08h and %08h 900 cycles into BIST, running expected", what, first, last));
    if (result != '0)
      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h during a run", what, result));
    for (int n = 0; n < BIST_POLLS && !last[9]; n++)
      reg_read(REG_STATUS, last);
    if (!last[9])
      fail($sformatf("%s: BIST not done after %0d STATUS reads", what, BIST_POLLS));
    sram_fail_expect(planted, what);

    // each address bit above the two halves' own ones
    for (int k = 3; k < 12; k++) begin
      if (k != 5) begin
        reg_expect(REG_BIST_SRAM_FAIL_LOW ^ 12'(1 << k), 32'h0, $sformatf("%s, beside BIST_SRAM_FAIL_LOW", what));
        reg_expect(REG_BIST_SRAM_FAIL_HIGH ^ 12'(1 << k), 32'h0, $sformatf("%s, beside BIST_SRAM_FAIL_HIGH", what));
      end
    end
  endtask

  // the first access after a reset that ends in the low half of an hclk cycle
  task automatic sram_fail_first_access(input string what);
    logic [31:0] data;
    int response;
    u_ahb.transfer_now(1'b0, REG_BIST_SRAM_FAIL_LOW, 3'd2, 32'd0, data, response);
    if (response != OKAY || data != 32'h0)
      fail($sformatf("%s: first read of BIST_SRAM_FAIL_LOW got %s with %08h", what, u_ahb.response_name(response),
                     data));
    u_ahb.transfer(1'b0, REG_BIST_SRAM_FAIL_HIGH, 3'd2, 32'd0, data, response);
    if (response != OKAY || data != 32'h0)
      fail($sformatf("%s: first read of BIST_SRAM_FAIL_HIGH got %s with %08h", what, u_ahb.response_name(response),
                     data));
  endtask

  // the request falls in Update-DR, between the first STATUS read and the low half
  task automatic sram_fail_straddle(input string what);
    logic [3:0] captured;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] low;
    logic [31:0] high;
    bit sampled;
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    reg_read(REG_STATUS, first);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    reg_read(REG_BIST_SRAM_FAIL_LOW, low);
    reg_read(REG_BIST_SRAM_FAIL_HIGH, high);
    reg_read(REG_STATUS, last);
    if (!first[9])
      fail($sformatf("%s: STATUS %08h before the request fell, done expected", what, first));
    else if ({high[15:0], low} == planted)
      fail($sformatf("%s: the halves still read %04h%08h after the request fell", what, high[15:0], low));
    else if (last[9])
      fail($sformatf("%s: halves %04h%08h read with done high on both sides", what, high[15:0], low));
  endtask

  task automatic sram_fail_clear(input int clearing, input string what);
    case (clearing)
      WITHDRAW: begin
        logic [31:0] data;
        bit previous;
        bist_request(1'b0, previous);
        data = 32'h200;
        for (int n = 0; n < 20 && data[9]; n++)
          reg_read(REG_STATUS, data);
        sram_fail_clear_check($sformatf("%s, request withdrawn", what));
      end
      STRADDLE: begin
        sram_fail_straddle(what);
        sram_fail_clear_check($sformatf("%s, request withdrawn", what));
      end
      LOGIC_RESET: begin
        u_jtag.to_idle();
        @(negedge hclk);
        sram_fail_first_access($sformatf("%s, after Test-Logic-Reset", what));
        sram_fail_clear_check($sformatf("%s, after Test-Logic-Reset", what));
      end
      TAP_RESET: begin
        @(negedge hclk);
        trst_n = 1'b0;
        repeat (10) @(negedge hclk);
        trst_n = 1'b1;
        sram_fail_first_access($sformatf("%s, after trst_n", what));
        sram_fail_clear_check($sformatf("%s, after trst_n", what));
      end
      CORE_RESET: begin
        logic [31:0] data;
        int response;
        core_reset(16);
        response = ERROR;
        for (int n = 0; n < 100 && response == ERROR; n++)
          u_ahb.transfer(1'b0, REG_BIST_SRAM_FAIL_LOW, 3'd2, 32'd0, data, response);
        if (response != OKAY || data != 32'h0)
          fail($sformatf("%s: first OKAY read of BIST_SRAM_FAIL_LOW after core_rst_n got %s with %08h",
                         what, u_ahb.response_name(response), data));
        sram_fail_clear_check($sformatf("%s, after core_rst_n", what));
      end
      default: fail($sformatf("unknown clearing event %0d", clearing));
    endcase
  endtask

  task automatic sram_fail_run(input int clearing, input string what);
    sram_fail_finish(what);
    sram_fail_clear(clearing, what);
  endtask

  // Exit1 to Pause, Pause to Exit2 and Exit2 back to Shift or on to Update
  task automatic pause_and_resume(input bit update);
    bit sampled;
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(update, 1'b0, sampled);
  endtask

  // shifts that wait in Pause-DR and Pause-IR, and captures that go straight to Exit1
  task automatic tap_pauses();
    bit sampled;
    logic [3:0] captured;
    logic [3:0] instruction;
    logic [31:0] out;

    // IDCODE in two halves
    u_jtag.shift_ir(IR_IDCODE, captured);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      u_jtag.step(i == 15 || i == 31, 1'b0, sampled);
      out[i] = sampled;
      if (i == 15 || i == 31)
        pause_and_resume(i == 31);
    end
    u_jtag.step(1'b0, 1'b0, sampled);
    if (out != IDCODE)
      fail($sformatf("IDCODE shifted around Pause-DR reads %08h", out));

    // IDCODE written in two halves from BYPASS
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      u_jtag.step(i == 1 || i == 3, IR_IDCODE[i], sampled);
      instruction[i] = sampled;
      if (i == 1 || i == 3)
        pause_and_resume(i == 3);
    end
    u_jtag.step(1'b0, 1'b0, sampled);
    if (instruction != 4'b0001)
      fail($sformatf("Capture-IR loaded %04b before a shift around Pause-IR", instruction));
    idcode_check("instruction shifted around Pause-IR");

    // Capture-IR to Exit1-IR updates the captured 0001, which is IDCODE
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    idcode_check("Update-IR without a shift");

    // Capture-DR to Exit1-DR leaves the data register as captured
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    idcode_check("Update-DR without a shift");
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] out;
    logic [49:0] status;

    startup(1'b0);
    u_jtag.to_idle();
    idcode_check("after trst_n");
    u_jtag.shift_ir(IR_IDCODE, captured);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR loaded %04b", captured));
    idcode_check("IDCODE");
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.shift_dr(16, 64'hA5C3, out);
    if (out[15:0] != 16'h4B86)
      fail($sformatf("BYPASS shifted %04h out of A5C3", out[15:0]));
    u_jtag.shift_ir(4'h3, captured);
    u_jtag.shift_dr(16, 64'h3C5A, out);
    if (out[15:0] != 16'h78B4)
      fail($sformatf("an unused instruction shifted %04h out of 3C5A", out[15:0]));
    bist_status(status);
    if (status != '0)
      fail($sformatf("BIST_STATUS before any run is %013h", status));

    tap_pauses();

    run_bist("first run");
    run_bist("second run");
    sram_fail_run(STRADDLE, "third run");

    // BIST leaves the SRAMs dirty, so traffic follows a core reset
    core_reset(24);
    wait_sweep();
    u_processors.set_latency(8'hFF, 2, 30);
    shape = UNIFORM;
    traffic_on = 1'b1;
    cycles(1500);
    drain(4000);
    audit_counters();
  endtask

  // reset_core, reset_fabric and reset_tap

  // STATUS is read without pause across a core reset; OKAY only before it or after the sweep
  bit status_poll;
  bit status_polling;
  task automatic poll_status();
    logic [31:0] data;
    int response;
    longint unsigned start;
    bit in_reset;
    int unsigned errors_seen;
    status_polling = 1'b1;
    errors_seen = 0;
    while (status_poll) begin
      start = now();
      in_reset = !core_rst_n && start >= reset_assert_cycle + 16;
      u_ahb.transfer(1'b0, REG_STATUS, 3'd2, 32'd0, data, response);
      if (response == ERROR)
        errors_seen++;
      if (response == OKAY && in_reset)
        fail($sformatf("STATUS read OKAY %0d cycles into a core reset", start - reset_assert_cycle));
      if (response == OKAY && data[7:0] != 8'hFF)
        fail($sformatf("STATUS read OKAY as %08h across a core reset", data));
    end
    if (errors_seen == 0)
      fail("no register read got ERROR across a core reset");
    status_polling = 1'b0;
  endtask

  task automatic background_traffic();
    u_processors.set_ready(8'hFF, RANDOM, 90, 1);
    u_processors.set_latency(8'hFF, 2, 30);
    shape = HOT;
    hot_percent = 40;
    hot_buckets = 16;
    hot_first_bucket = random_below(256);
    rotate_period = 300;
    traffic_on = 1'b1;
  endtask

  task automatic core_reset_mid_traffic(input int unsigned length);
    status_poll = 1'b1;
    fork
      poll_status();
    join_none
    core_reset(length);
    cycles(SWEEP_LIMIT + 10);
    status_poll = 1'b0;
    while (status_polling)
      @(posedge hclk);
    wait_sweep();
    check_defaults($sformatf("after a core reset of %0d cycles", length));
    configure(1'b1, 6, 20);
  endtask

  // a register transfer with a minimum core reset starting k cycles after its address phase
  task automatic core_reset_in_transfer(input bit write, input int unsigned offset);
    logic [31:0] data;
    logic [31:0] earlier_value;
    int response;
    int unsigned transfers;
    earlier_value = 32'h2B + offset;
    reg_write(REG_STEAL_HIGH, earlier_value);
    transfers = u_ahb.transfers;
    fork
      u_ahb.transfer(write, write ? REG_STEAL_LOW : REG_STEAL_HIGH, 3'd2, 32'h155 + offset, data, response);
      begin
        while (u_ahb.transfers == transfers)
          @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        core_reset(16);
      end
    join
    if (response != OKAY && response != ERROR)
      fail($sformatf("%s with a core reset %0d cycles after its address phase: %s",
                     write ? "write" : "read", offset, u_ahb.response_name(response)));
    if (!write && response == OKAY && data != earlier_value)
      fail($sformatf("read with a core reset %0d cycles after its address phase returned %08h, expected %08h",
                     offset, data, earlier_value));
    wait_sweep();
    reg_expect(REG_STEAL_LOW, 32'h4, $sformatf("%s with a core reset at %0d cycles", write ? "write" : "read", offset));
    reg_expect(REG_STEAL_HIGH, 32'h10, $sformatf("%s with a core reset at %0d cycles", write ? "write" : "read", offset));
  endtask

  // a transfer whose address phase comes up to 14 ns after a core reset starts, so that the core
  // domain's ready can fall in the cycle after the address phase
  task automatic core_reset_before_transfer(input bit write, input int unsigned delay);
    logic [31:0] data;
    logic [31:0] earlier_value;
    int response;
    earlier_value = 32'h3B + delay;
    reg_write(REG_STEAL_HIGH, earlier_value);
    fork
      core_reset(16);
      begin
        #(real'(delay));
        u_ahb.transfer(write, write ? REG_STEAL_LOW : REG_STEAL_HIGH, 3'd2, 32'h255 + delay, data, response);
      end
    join
    if (response != OKAY && response != ERROR)
      fail($sformatf("%s %0d ns into a core reset: %s", write ? "write" : "read", delay, u_ahb.response_name(response)));
    if (!write && response == OKAY && data != earlier_value)
      fail($sformatf("read %0d ns into a core reset returned %08h, expected %08h", delay, data, earlier_value));
    wait_sweep();
    reg_expect(REG_STEAL_LOW, 32'h4, $sformatf("%s %0d ns into a core reset", write ? "write" : "read", delay));
    reg_expect(REG_STEAL_HIGH, 32'h10, $sformatf("%s %0d ns into a core reset", write ? "write" : "read", delay));
  endtask

  task automatic test_reset_core();
    startup(1'b1);
    configure(1'b1, 6, 20);
    background_traffic();
    cycles(400);

    // every egress stage holds two words when the first reset comes
    set_egress(8'hFF, NEVER, 0);
    cycles(100);
    core_reset_mid_traffic(16);
    set_egress(8'hFF, ALWAYS, 100);
    for (int i = 0; i < 3; i++) begin
      cycles(200 + random_below(300));
      core_reset_mid_traffic(16 + random_below(40));
    end

    // test mode takes the reset pins past their synchronizers; leaving it takes another core reset
    test_mode = 1'b1;
    core_reset(16);
    cycles(20);
    test_mode = 1'b0;
    core_reset_mid_traffic(16);

    for (int offset = 0; offset < 24; offset++) begin
      core_reset_in_transfer(1'b1, offset);
      core_reset_in_transfer(1'b0, offset);
    end
    for (int delay = 0; delay < 15; delay++)
      core_reset_before_transfer(delay[0], delay);
    drain(20000);
    audit_counters();
    sram_fail_run(CORE_RESET, "reset_core");
    reset_entry_edges();
  endtask

  // hresetn of minimum length starting k hclk cycles after an address phase
  task automatic ahb_reset_in_transfer(input bit write, input int unsigned offset, inout logic [31:0] low);
    logic [31:0] data;
    logic [31:0] seen;
    int response;
    int unsigned transfers;
    transfers = u_ahb.transfers;
    fork
      u_ahb.transfer(write, write ? REG_STEAL_LOW : REG_ID, 3'd2, 32'h100 + offset, data, response);
      begin
        while (u_ahb.transfers == transfers)
          @(negedge hclk);
        repeat (offset) @(negedge hclk);
        hresetn = 1'b0;
        repeat (8) @(negedge hclk);
      end
    join
    if (!write && response == OKAY && data != ID_VALUE)
      fail($sformatf("read of ID with hresetn %0d cycles after its address phase returned %08h", offset, data));

    // the first access starts in the cycle in which hresetn rises
    hresetn = 1'b1;
    u_ahb.transfer_now(1'b0, REG_STEAL_HIGH, 3'd2, 32'h0, data, response);
    if (response == OKAY && data != 32'd19)
      fail($sformatf("first read after hresetn (%0d cycles into a %s) returned %08h, expected 00000013",
                     offset, write ? "write" : "read", data));
    if (response != OKAY && response != ERROR)
      fail($sformatf("first read after hresetn got %s", u_ahb.response_name(response)));

    // a write that was abandoned is never carried out later
    reg_read(REG_STEAL_LOW, seen);
    if (seen != low && !(write && seen == 32'h100 + offset))
      fail($sformatf("STEAL_LOW is %08h after hresetn %0d cycles into a %s", seen, offset, write ? "write" : "read"));
    cycles(60);
    reg_expect(REG_STEAL_LOW, seen, "an abandoned write landed later");
    low = 32'h200 + offset;
    reg_write(REG_STEAL_LOW, low);
    reg_expect(REG_STEAL_LOW, low, "write after hresetn");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL kept across hresetn");
    reg_expect(REG_STEAL_HIGH, 32'd19, "STEAL_HIGH kept across hresetn");
  endtask

  task automatic test_reset_fabric();
    logic [31:0] low;
    startup(1'b1);
    low = 32'd5;
    configure(1'b1, 5, 19);
    background_traffic();
    cycles(300);
    for (int offset = 0; offset < 14; offset++) begin
      ahb_reset_in_transfer(1'b0, offset, low);
      ahb_reset_in_transfer(1'b1, offset, low);
    end

    // hresetn alone at random times and lengths
    for (int i = 0; i < 4; i++) begin
      cycles(50 + random_below(200));
      ahb_reset(8 + random_below(16));
      reg_expect(REG_STEAL_LOW, low, "hresetn alone");
    end
    drain(20000);
    audit_counters();

    // the BIST result is kept through hresetn
    sram_fail_finish("reset_fabric");
    ahb_reset(8);
    sram_fail_expect(planted, "reset_fabric, after hresetn");
    sram_fail_clear(WITHDRAW, "reset_fabric");
    hready_reset_edges();
  endtask

  task automatic tap_reset_in_shift(input bit stop_clock, input int unsigned bits);
    logic [3:0] captured;
    bit unused;
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.enter_shift_dr(bits);
    if (stop_clock) begin
      @(negedge tck);
      tck_run = 1'b0;
      #(7.0);
      tap_reset(20.0);
      #(13.0);
      tck_run = 1'b1;
    end else begin
      #(real'(random_below(20000)) / 1000.0);
      tap_reset(20.0);
    end

    // the first tck edge after the reset leaves Test-Logic-Reset
    u_jtag.step(1'b0, 1'b0, unused);
    idcode_check(stop_clock ? "trst_n with tck stopped" : "trst_n during a shift");
  endtask

  // trst_n starting k core cycles after the BIST request was written
  task automatic tap_reset_in_bist(input int unsigned offset);
    logic [31:0] data;
    bit previous;
    bit running;
    bist_request(1'b1, previous);
    repeat (offset) @(negedge core_clk);
    tap_reset(20.0);
    running = 1'b1;
    for (int n = 0; n < 20 && running; n++) begin
      reg_read(REG_STATUS, data);
      running = data[8];
    end
    if (running)
      fail($sformatf("BIST still running after trst_n %0d cycles into its request", offset));
    if (data[9])
      fail($sformatf("BIST reports done after trst_n %0d cycles into its request", offset));
    u_jtag.to_idle();
  endtask

  task automatic test_reset_tap();
    logic [31:0] data;
    bit previous;
    bit running;

    // power-up with tck stopped, so trst_n alone must reset the TAP
    startup(1'b1);
    configure(1'b1, 6, 20);
    background_traffic();
    cycles(300);
    reg_read(REG_STATUS, data);
    if (data[8])
      fail("BIST runs after trst_n with tck stopped");
    cycles(300);
    reg_read(REG_STATUS, data);
    if (data[8])
      fail("BIST runs after trst_n with tck stopped");
    tck_run = 1'b1;
    u_jtag.to_idle();
    idcode_check("tck started after power-up");

    // trst_n in the middle of a shift, with and without tck
    tap_reset_in_shift(1'b1, 5);
    for (int i = 0; i < 4; i++)
      tap_reset_in_shift(1'b0, 1 + random_below(20));
    drain(20000);
    audit_counters();

    // trst_n across the BIST request handshake withdraws the request
    for (int offset = 0; offset < 30; offset += 3)
      tap_reset_in_bist(offset);

    // trst_n while the last reads of a run reach the fail flags, about 1,283 cycles after the request
    tap_reset_in_bist(1283);
    tap_reset_in_bist(1284);

    // Test-Logic-Reset through tms withdraws the request and stops the run
    bist_request(1'b1, previous);
    cycles(200);
    reg_read(REG_STATUS, data);
    if (!data[8])
      fail("BIST not running 200 cycles after its request");
    u_jtag.to_idle();
    running = 1'b1;
    for (int n = 0; n < 20 && running; n++) begin
      reg_read(REG_STATUS, data);
      running = data[8];
    end
    if (running || data[9])
      fail($sformatf("STATUS %08h after Test-Logic-Reset through tms during BIST", data));

    // a request that is high when the core domain leaves reset is ignored until seen low
    fork
      core_reset(400);
      begin
        cycles(20);
        bist_request(1'b1, previous);
      end
    join
    wait_sweep();
    for (int n = 0; n < 4; n++) begin
      cycles(300);
      reg_read(REG_STATUS, data);
      if (data[8] || data[9])
        fail($sformatf("STATUS %08h: BIST started on a request that was high when the core left reset", data));
    end
    bist_request(1'b0, previous);
    u_jtag.idle(4);
    run_bist("after the withdrawn requests");

    // every reset at its minimum length together, during traffic and transfers
    core_reset(24);
    wait_sweep();
    background_traffic();
    cycles(200 + random_below(200));
    fork
      begin
        logic [63:0] out;
        u_jtag.shift_dr(32, 64'h0, out);
      end
      begin
        logic [31:0] unused;
        int response;
        u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, unused, response);
      end
      begin
        #(real'(random_below(30000)) / 1000.0);
        fork
          core_reset(16);
          ahb_reset(8);
          tap_reset(20.0);
        join
      end
    join
    wait_sweep();
    check_defaults("after every reset together");
    u_jtag.to_idle();
    idcode_check("after every reset together");
    configure(1'b1, 6, 20);
    cycles(500);
    drain(20000);
    audit_counters();
    sram_fail_run(TAP_RESET, "reset_tap");
  endtask

  // directed: class priority, batch buffers first, strays and steal control

  // cluster 0 with the given class queue loads sends its batches from the fullest class
  task automatic steal_from_fullest(input int unsigned queued [4], input int fullest);
    int unsigned base [4];
    int unsigned stolen;

    // sixteen class 1 descriptors fill the ports and the dispatcher of cluster 0, whose processors wait
    configure(1'b0, 4, 1023);
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    u_processors.set_ready(8'hFE, ALWAYS, 100, 1);
    for (int k = 0; k < 16; k++)
      send(hash_of(0, 1 + 4 * k), 8'd0);
    wait_intake(200);
    cycles(20);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < int'(queued[c]); k++)
        send(hash_of(0, c + 4 * ((16 + k) % 64)), 8'd0);
    wait_intake(1000);
    cycles(20);
    for (int c = 0; c < 4; c++)
      base[c] = u_scoreboard.class_stolen_for[0][c];

    // the idle clusters steal while cluster 0 stays above STEAL_HIGH; no more than seven batches
    // leave, so the fullest queue stays the fullest
    reg_write(REG_STEAL_HIGH, 32'd32);
    reg_write(REG_CONTROL, 32'd1);
    cycles(60);
    reg_write(REG_CONTROL, 32'd0);
    reg_write(REG_STEAL_HIGH, 32'd1023);
    drain(4000);
    stolen = u_scoreboard.class_stolen_for[0][fullest] - base[fullest];
    note($sformatf("queues of cluster 0 at %0d, %0d, %0d and %0d: %0d class %0d descriptors stolen",
                   queued[0], queued[1], queued[2], queued[3], stolen, fullest));
    if (stolen < 8)
      fail($sformatf("no full batch left the class %0d queue of cluster 0, which held most descriptors", fullest));
    for (int c = 0; c < 4; c++)
      if (c != fullest && u_scoreboard.class_stolen_for[0][c] != base[c])
        fail($sformatf("%0d class %0d descriptors of cluster 0 were stolen while class %0d held most",
                       u_scoreboard.class_stolen_for[0][c] - base[c], c, fullest));
  endtask

  // a load below a STEAL_LOW with bit 7 set is level 1, so cluster 0 raises a request
  task automatic steal_low_above_127();
    logic [31:0] requests_before;
    logic [31:0] requests_after;

    // every waiting request is served first, by cluster 4 as victim while steal is off
    configure(1'b0, 4, 1023);
    u_processors.set_ready(8'h10, NEVER, 0, 1);
    for (int k = 0; k < 100; k++)
      send(hash_of(4, k), 8'd0);
    wait_intake(1000);
    reg_write(REG_STEAL_HIGH, 32'd16);
    cycles(200);
    reg_write(REG_STEAL_HIGH, 32'd1023);
    drain(4000);

    configure(1'b0, 200, 300);
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    for (int k = 0; k < 100; k++)
      send(hash_of(0, k), 8'd0);
    wait_intake(1000);
    cycles(10);
    counter(0, REQUESTS, requests_before);
    reg_write(REG_CONTROL, 32'd1);
    cycles(40);
    reg_write(REG_CONTROL, 32'd0);
    counter(0, REQUESTS, requests_after);
    if (requests_after - requests_before != 1)
      fail($sformatf("cluster 0 with about 88 queued raised %0d steal requests at STEAL_LOW 200, expected 1",
                     requests_after - requests_before));
    drain(4000);
  endtask

  task automatic test_directed();
    logic [31:0] value;
    logic [31:0] requests_start [CLUSTERS];
    int unsigned class0_base;
    int unsigned class3_base;
    int unsigned stolen_base;
    int unsigned own [4];
    int unsigned waiting;
    logic [31:0] received;
    int unsigned waited;

    startup(1'b0);

    // a completion with no outstanding work is dropped and counted
    u_processors.stray[22] = 1'b1;
    u_processors.stray[0] = 1'b1;
    u_processors.stray[31] = 1'b1;
    cycles(40);
    u_processors.stray[22] = 1'b1;
    cycles(40);

    // two and four ports of one cluster drop in the same cycle
    u_processors.stray[1] = 1'b1;
    u_processors.stray[2] = 1'b1;
    cycles(40);
    for (int p = 4; p < 8; p++)
      u_processors.stray[p] = 1'b1;
    cycles(40);

    // class 0 goes ahead of class 3 that arrived first; no cluster is a victim meanwhile
    configure(1'b0, 4, 1023);
    u_processors.hold = 1'b1;
    for (int k = 0; k < 32; k++)
      send(hash_of(3, 128 + k), HOLD_HINT);
    cycles(120);
    if (u_scoreboard.presented_on[3] != 32)
      fail($sformatf("cluster 3 presented %0d descriptors to four held processors, expected 32", u_scoreboard.presented_on[3]));
    for (int k = 0; k < 20; k++)
      send(hash_of(3, 161 + 4 * (k / 2) + (k % 2)), 8'd0);
    cycles(40);
    for (int k = 0; k < 8; k++)
      send(hash_of(3, 3 + 4 * k), 8'd0);
    for (int k = 0; k < 8; k++)
      send(hash_of(3, 4 * k), 8'd0);
    cycles(100);
    class0_base = u_scoreboard.class_presented[3][0];
    class3_base = u_scoreboard.class_presented[3][3];
    u_processors.hold = 1'b0;
    waited = 0;
    while (u_scoreboard.class_presented[3][3] - class3_base < 8 && waited < 400) begin
      @(negedge core_clk);
      waited++;
      if (u_scoreboard.class_presented[3][3] != class3_base && u_scoreboard.class_presented[3][0] - class0_base < 8) begin
        fail("a class 3 descriptor was presented while class 0 had queued work");
        break;
      end
    end
    drain(2000);

    // a thief dispatches its batch buffers ahead of its own queue
    configure(1'b0, 24, 32);
    u_processors.hold = 1'b1;
    for (int k = 0; k < 32; k++)
      send(hash_of(6, 128 + k), HOLD_HINT);
    waited = 0;
    while (u_scoreboard.presented_on[6] < 32 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    for (int k = 0; k < 16; k++)
      send(hash_of(6, 160 + k), 8'd0);
    cycles(30);
    for (int k = 0; k < 4; k++)
      own[k] = u_classifier.push(hash_of(6, k), 8'd0);
    u_processors.set_ready(8'h04, NEVER, 0, 1);
    for (int k = 0; k < 100; k++)
      send(hash_of(2, k), 8'd0);
    wait_intake(400);
    cycles(20);
    reg_write(REG_CONTROL, 32'd1);
    cycles(300);
    reg_write(REG_CONTROL, 32'd0);
    counter(6, RECEIVED, received);
    waiting = received - u_scoreboard.stolen_on[6];
    if (waiting == 0) begin
      fail("no batch waited at cluster 6; the batch order case did not run");
    end else begin
      stolen_base = u_scoreboard.stolen_on[6];
      u_processors.hold = 1'b0;
      waited = 0;
      while (u_scoreboard.stolen_on[6] - stolen_base < waiting && waited < 400) begin
        @(negedge core_clk);
        waited++;
        for (int k = 0; k < 4; k++)
          if (u_scoreboard.state_of[own[k]] >= 2) begin
            fail($sformatf("cluster 6 presented its own queued descriptor %0d before %0d of %0d waiting batch descriptors",
                           own[k], u_scoreboard.stolen_on[6] - stolen_base, waiting));
            waited = 400;
          end
      end
    end
    u_processors.hold = 1'b0;
    drain(2000);

    // no request while steal is off, no batch without a victim over STEAL_HIGH
    for (int c = 0; c < cluster_count; c++)
      counter(c, REQUESTS, requests_start[c]);
    u_processors.set_ready(8'h02, NEVER, 0, 1);
    for (int k = 0; k < 60; k++)
      send(hash_of(1, k), 8'd0);
    cycles(200);
    for (int c = 0; c < cluster_count; c++) begin
      counter(c, REQUESTS, value);
      if (value != requests_start[c])
        fail($sformatf("cluster %0d raised %0d steal requests with steal disabled", c, value - requests_start[c]));
    end
    received = 0;
    for (int c = 0; c < cluster_count; c++) begin
      counter(c, RECEIVED, value);
      received += value;
    end
    reg_write(REG_STEAL_HIGH, 32'h3FF);
    reg_write(REG_CONTROL, 32'd1);
    cycles(200);
    value = 0;
    for (int c = 0; c < cluster_count; c++) begin
      logic [31:0] one;
      counter(c, RECEIVED, one);
      value += one;
    end
    if (value != received)
      fail($sformatf("%0d descriptors were stolen with STEAL_HIGH above every queue", value - received));
    reg_write(REG_STEAL_HIGH, 32'd16);
    cycles(200);
    value = 0;
    for (int c = 0; c < cluster_count; c++) begin
      logic [31:0] one;
      counter(c, RECEIVED, one);
      value += one;
    end
    if (value == received)
      fail("no steal from a cluster with 60 queued descriptors once STEAL_HIGH was 16");
    drain(2000);

    // batch source and the load levels at thresholds above 127
    steal_from_fullest('{100, 0, 30, 0}, 0);
    steal_from_fullest('{10, 0, 0, 70}, 3);
    steal_low_above_127();
    audit_counters();
    sram_fail_run(LOGIC_RESET, "directed");
    port_not_ready();
  endtask

  // processor ports that hold pp_desc_ready low

  // transfers on the ports of cluster 0, in the order seen
  bit watch_cluster0;
  int unsigned watched_ids [$];
  real watched_times [$];

  initial begin
    watch_cluster0 = 1'b0;
    watched_ids.delete();
    watched_times.delete();
  end

  always @(posedge core_clk) begin
    if (watch_cluster0) begin
      for (int p = 0; p < 4; p++) begin
        if (pp_desc_valid[p] && pp_desc_ready[p]) begin
          watched_ids.push_back(pp_desc_data[64 * p + 13 +: 24]);
          watched_times.push_back($realtime);
        end
      end
    end
  end

  // cycles out of the next count in which any port of the mask has pp_desc_valid high
  task automatic count_valid(input logic [31:0] ports, input int unsigned count, output int unsigned high);
    high = 0;
    repeat (count) begin
      @(posedge core_clk);
      if ((pp_desc_valid & ports) != '0)
        high++;
    end
  endtask

  task automatic port_not_ready();
    int unsigned ids [$];
    int unsigned later [$];
    int unsigned high;
    int unsigned count;
    int unsigned waited;
    int unsigned ahead;
    int unsigned latest;
    real latest_time;
    int unsigned seen;

    // BIST left the SRAMs dirty
    core_reset(24);
    wait_sweep();
    reg_write(REG_CONTROL, 32'd0);
    reg_write(REG_STEAL_HIGH, 32'd1023);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_latency(8'h01, 1, 4);

    // processor 3 never ready, 12 buckets of home 0 one per cycle
    u_processors.ready_mode[3] = NEVER;
    cycles(4);
    for (int k = 0; k < 12; k++)
      ids.push_back(u_classifier.push(hash_of(0, 40 + k), 8'd0));
    count_valid(32'h8, 300, high);
    if (high != 0)
      fail($sformatf("pp_desc_valid[3] high in %0d of 300 cycles while pp_desc_ready[3] was low", high));
    count = 0;
    foreach (ids[i])
      if (u_scoreboard.state_of[ids[i]] >= 2 && u_scoreboard.port_of[ids[i]] < 3)
        count++;
    note($sformatf("port 3 not ready: %0d of 12 descriptors presented on ports 0 to 2", count));
    if (count != 12)
      fail($sformatf("%0d of 12 descriptors were presented on ports 0 to 2 within 300 cycles", count));
    drain(2000);

    // every port of cluster 0 not ready: four picks wait, so class 0 sent later goes ahead of the
    // rest of the class 3 work queued before it
    ids.delete();
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    cycles(4);
    for (int k = 0; k < 16; k++)
      ids.push_back(u_classifier.push(hash_of(0, 3 + 4 * k), 8'd0));
    count_valid(32'hF, 40, high);
    for (int k = 0; k < 4; k++)
      later.push_back(u_classifier.push(hash_of(0, 64 + 4 * k), 8'd0));
    count_valid(32'hF, 40, count);
    high += count;
    if (high != 0)
      fail($sformatf("pp_desc_valid of cluster 0 high in %0d of 80 cycles while its four ports were not ready", high));
    watched_ids.delete();
    watched_times.delete();
    watch_cluster0 = 1'b1;
    u_processors.set_ready(8'h01, ALWAYS, 100, 1);
    waited = 0;
    while (u_scoreboard.state_of[later[3]] < 2 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    watch_cluster0 = 1'b0;
    if (u_scoreboard.state_of[later[3]] < 2)
      fail("the class 0 descriptors were not presented within 200 cycles of the ports opening");
    ahead = 0;
    seen = 0;
    foreach (watched_ids[i]) begin
      if (seen < 4) begin
        if (watched_ids[i] >= ids[0] && watched_ids[i] <= ids[15])
          ahead++;
        if (watched_ids[i] >= later[0] && watched_ids[i] <= later[3])
          seen++;
      end
    end
    note($sformatf("all ports not ready: %0d class 3 descriptors presented before the four later class 0 ones", ahead));
    if (ahead > 4)
      fail($sformatf("%0d class 3 descriptors queued earlier were presented before four later class 0 ones, at most four picks wait",
                     ahead));
    drain(2000);

    // one flow while port 3 is not ready, then port 3 opens
    ids.delete();
    u_processors.ready_mode[3] = NEVER;
    cycles(4);
    watched_ids.delete();
    watched_times.delete();
    watch_cluster0 = 1'b1;
    for (int k = 0; k < 12; k++)
      ids.push_back(u_classifier.push(hash_of(0, 90), 8'd0));
    count_valid(32'h8, 100, high);
    u_processors.ready_mode[3] = ALWAYS;
    cycles(60);
    watch_cluster0 = 1'b0;
    if (high != 0)
      fail($sformatf("pp_desc_valid[3] high in %0d of 100 cycles while pp_desc_ready[3] was low", high));
    latest = 0;
    latest_time = 0.0;
    count = 0;
    foreach (watched_ids[i]) begin
      if (watched_ids[i] >= ids[0] && watched_ids[i] <= ids[11]) begin
        count++;
        if (watched_ids[i] < latest && watched_times[i] > latest_time)
          fail($sformatf("flow %03h: id %0d presented %0.0f ns after the later id %0d", hash_of(0, 90), watched_ids[i],
                         watched_times[i] - latest_time, latest));
        if (watched_ids[i] > latest) begin
          latest = watched_ids[i];
          latest_time = watched_times[i];
        end
      end
    end
    if (count != 12)
      fail($sformatf("%0d of 12 descriptors of flow %03h presented", count, hash_of(0, 90)));
    drain(2000);
    audit_counters();
  endtask

  // a loaded cluster's dispatch while the idle clusters' steals are refused

  task automatic thief_requests(input int victim, output logic [31:0] total);
    logic [31:0] value;
    total = 0;
    for (int c = 0; c < cluster_count; c++) begin
      if (c == victim)
        continue;
      counter(c, REQUESTS, value);
      total += value;
    end
  endtask

  task automatic refused_steal_rate();
    localparam int WINDOW = 2000;
    logic [10:0] flow;
    logic [31:0] requests_first;
    logic [31:0] requests_last;
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int unsigned presented_first;
    int unsigned stolen_first;
    longint unsigned first;
    int unsigned rate;

    // steal enabled at the reset thresholds; each processor completes in a fixed 1 to 3 cycles
    core_reset(24);
    wait_sweep();
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    for (int p = 0; p < PROCESSORS; p++) begin
      u_processors.latency_min[p] = 1 + p % 3;
      u_processors.latency_max[p] = 1 + p % 3;
    end

    // one flow of home 0 at one per cycle, first for 100 cycles with cluster 0's processors waiting
    flow = hash_of(0, 21);
    u_processors.set_ready(8'h01, NEVER, 0, 1);
    pool.delete();
    pool.push_back(flow);
    shape = POOL;
    pool_percent = 100;
    traffic_on = 1'b1;
    cycles(100);
    u_processors.set_ready(8'h01, ALWAYS, 100, 1);
    cycles(100);

    // the thieves' requests are read inside the window
    first = now();
    presented_first = u_scoreboard.presented_on[0];
    stolen_first = u_scoreboard.sent_away[0];
    thief_requests(0, requests_first);
    counter(0, SENT, sent_first);
    while (now() < first + WINDOW - 300)
      @(negedge core_clk);
    thief_requests(0, requests_last);
    counter(0, SENT, sent_last);
    while (now() < first + WINDOW)
      @(negedge core_clk);
    rate = (u_scoreboard.presented_on[0] - presented_first) * 1000 / WINDOW;
    note($sformatf("cluster 0 presented %0d per 1000 cycles; thieves raised %0d requests, cluster 0 sent %0d in batches",
                   rate, requests_last - requests_first, sent_last - sent_first));

    // a thief has one steal outstanding, so more requests than thieves means replies, all empty
    if (requests_last - requests_first < 8)
      fail($sformatf("the idle clusters raised %0d steal requests in the window; no refused steal to measure",
                     requests_last - requests_first));
    if (sent_last != sent_first || u_scoreboard.sent_away[0] != stolen_first)
      fail($sformatf("%0d descriptors of flow %03h were stolen; the refused steal case did not run",
                     u_scoreboard.sent_away[0] - stolen_first, flow));
    if (rate < GOAL_PER_KCYCLE)
      fail($sformatf("cluster 0 presented %0d per 1000 cycles while its steals were refused, goal %0d", rate,
                     GOAL_PER_KCYCLE));
    drain(4000);
    audit_counters();
  endtask

  // The thief that owns a flow refused to other thieves is still served from it. Every port
  // waits, and cluster 7's dispatcher is full. The first thief granted takes a batch of 24
  // descriptors of one flow of class cls and owns it, and the other thieves are refused the
  // flow, which cluster 7 keeps. The owner's next grants must bring the rest of the flow, the
  // last batch once its ports open, with the flow in flight for 200 cycles.
  task automatic refused_steal_owner_served(input int cls);
    localparam int VICTIM = 7;
    logic [10:0] flow;
    int unsigned ids [24];
    int unsigned waited;
    int owner;
    int unsigned on_owner;

    core_reset(24);
    wait_sweep();
    configure(1'b1, 1, 2);
    u_processors.set_ready(8'hFF, NEVER, 0, 1);
    for (int n = 0; n < 4; n++)
      send(hash_of(VICTIM, 41 + 4 * n), 8'd1);
    cycles(30);
    flow = hash_of(VICTIM, 60 + cls);
    for (int k = 0; k < 24; k++)
      ids[k] = u_classifier.push(flow, 8'd200);
    cycles(200);

    u_processors.set_ready(8'(~(1 << VICTIM)), ALWAYS, 100, 1);
    waited = 0;
    while (u_scoreboard.state_of[ids[23]] < 2 && waited < 300) begin
      @(negedge core_clk);
      waited++;
    end
    owner = (u_scoreboard.state_of[ids[0]] >= 2) ? u_scoreboard.port_of[ids[0]] / 4 : -1;
    on_owner = 0;
    foreach (ids[k])
      if (u_scoreboard.state_of[ids[k]] >= 2 && u_scoreboard.port_of[ids[k]] / 4 == owner)
        on_owner++;
    note($sformatf("owner served: %0d of 24 descriptors of flow %03h presented on thief %0d", on_owner, flow, owner));
    if (owner < 0 || owner == VICTIM)
      fail($sformatf("no thief took the first batch of flow %03h", flow));
    else if (on_owner != 24)
      fail($sformatf("%0d of 24 descriptors of flow %03h reached thief %0d, which owns it; cluster %0d refused it the rest",
                     on_owner, flow, owner, VICTIM));
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    drain(4000);
    audit_counters();
  endtask

  // The victim's issue stage keeps the owners of four flows that thieves took at their head. A
  // first batch takes the heads of four fresh class 2 flows, which fill every entry, and its
  // thief holds them. A second batch takes two more fresh flows at their head, which replace the
  // oldest entry and then the next one, and after three picks of the second flow it meets the
  // first again. That flow's entry must still name the thief, so the whole batch of eight goes to
  // one thief while every stolen descriptor is held.
  task automatic steal_owner_replacement(input int victim);
    int unsigned filled [4];
    int unsigned replacing [8];
    logic [10:0] first_flow;
    logic [10:0] second_flow;
    int unsigned waited;
    int unsigned presented;
    int first_thief;
    int second_thief;
    bit split;

    core_reset(24);
    wait_sweep();
    configure(1'b1, 1, 1023);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_ready(8'(1 << victim), NEVER, 0, 1);
    u_processors.hold = 1'b1;

    // class 3 work fills the victim's dispatcher, so that its own issue picks nothing
    for (int n = 0; n < 4; n++)
      void'(u_classifier.push(hash_of(victim, 3 + 4 * n), 8'd1));
    wait_intake(100);
    cycles(20);

    // first batch
    for (int k = 0; k < 4; k++)
      filled[k] = u_classifier.push(hash_of(victim, 70 + 4 * k), HOLD_HINT);
    wait_intake(100);
    cycles(10);
    reg_write(REG_STEAL_HIGH, 32'd2);
    waited = 0;
    presented = 0;
    while (presented < 4 && waited < 300) begin
      @(negedge core_clk);
      waited++;
      presented = 0;
      foreach (filled[k])
        if (u_scoreboard.state_of[filled[k]] >= 2)
          presented++;
    end
    reg_write(REG_STEAL_HIGH, 32'd1023);
    first_thief = u_scoreboard.port_of[filled[0]] / 4;
    split = 1'b0;
    foreach (filled[k])
      if (u_scoreboard.state_of[filled[k]] < 2 || u_scoreboard.port_of[filled[k]] / 4 != first_thief)
        split = 1'b1;
    if (split || first_thief == victim) begin
      fail($sformatf("cluster %0d: the heads of four fresh flows did not all go to one thief in the first batch; the owner replacement case did not run",
                     victim));
      drain(4000);
      return;
    end

    // second batch: first flow, second flow three times, first flow four times
    first_flow = hash_of(victim, 86);
    second_flow = hash_of(victim, 90);
    for (int k = 0; k < 8; k++)
      replacing[k] = u_classifier.push((k >= 1 && k <= 3) ? second_flow : first_flow, HOLD_HINT);
    wait_intake(100);
    cycles(10);
    reg_write(REG_STEAL_HIGH, 32'd2);
    waited = 0;
    presented = 0;
    while (presented < 8 && waited < 300) begin
      @(negedge core_clk);
      waited++;
      presented = 0;
      foreach (replacing[k])
        if (u_scoreboard.state_of[replacing[k]] >= 2)
          presented++;
    end
    reg_write(REG_STEAL_HIGH, 32'd1023);
    second_thief = (u_scoreboard.state_of[replacing[0]] >= 2) ? u_scoreboard.port_of[replacing[0]] / 4 : -1;
    presented = 0;
    foreach (replacing[k])
      if (u_scoreboard.state_of[replacing[k]] >= 2 && u_scoreboard.port_of[replacing[k]] / 4 == second_thief)
        presented++;
    note($sformatf("owner replacement on cluster %0d: first batch of 4 on thief %0d, %0d of 8 of the second batch on thief %0d",
                   victim, first_thief, presented, second_thief));
    if (second_thief < 0 || second_thief == victim)
      fail($sformatf("cluster %0d: no thief took the head of flow %03h in the second batch; the owner replacement case did not run",
                     victim, first_flow));
    else if (presented != 8)
      fail($sformatf("cluster %0d: thief %0d, which owns flow %03h, got %0d of the 8 descriptors of the second batch while the flow's first descriptor was held; its owner entry was replaced out of turn",
                     victim, second_thief, first_flow, presented));
    drain(4000);
    audit_counters();
  endtask

  // refused steals while the victim's dispatcher credits run out and return

  task automatic refused_steal_short_credits(input int victim);
    localparam int LENGTH = 1000;
    logic [31:0] requests;
    logic [31:0] sent;
    int unsigned presented_first;
    int unsigned accepted_first;
    longint unsigned first;

    // steal enabled at the reset thresholds; each processor completes in 1 to 3 cycles
    core_reset(24);
    wait_sweep();
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_latency(8'hFF, 1, 3);

    // eight flows of the victim, two in each class, queued while its processors wait
    pool.delete();
    for (int k = 0; k < 8; k++)
      pool.push_back(hash_of(victim, 9 + 13 * k));
    shape = POOL;
    pool_percent = 100;
    first = now();
    presented_first = u_scoreboard.presented_on[victim];
    accepted_first = u_scoreboard.accepted;
    u_processors.set_ready(8'(1 << victim), NEVER, 0, 1);
    traffic_on = 1'b1;
    cycles(150);

    // The victim's processors are ready in every other cycle only. Its credits then come back
    // in bursts, and grants often meet it with none left.
    u_processors.set_ready(8'(1 << victim), ONE_IN, 0, 2);
    cycles(LENGTH);
    traffic_on = 1'b0;
    thief_requests(victim, requests);
    counter(victim, SENT, sent);
    note($sformatf("short credits: cluster %0d presented %0d of %0d accepted in %0d cycles; thieves raised %0d requests, %0d descriptors stolen",
                   victim, u_scoreboard.presented_on[victim] - presented_first, u_scoreboard.accepted - accepted_first,
                   now() - first, requests, sent));
    if (requests < 40)
      fail($sformatf("the idle clusters raised %0d steal requests; no refused steal to measure", requests));
    drain(4000);
    audit_counters();
  endtask

  // refused steals while the victim's own issue has class 0 work

  // descriptors of one cluster at the intake and at its processor ports, with their cycles
  int watch_cluster;
  longint unsigned intake_cycle [int unsigned];
  longint unsigned taken_cycle [int unsigned];

  initial watch_cluster = -1;

  always @(posedge core_clk) begin
    if (watch_cluster >= 0) begin
      if (cls_desc_valid && cls_desc_ready && cls_desc_data[2:0] == 3'(watch_cluster))
        intake_cycle[cls_desc_data[36:13]] = now();
      for (int p = 4 * watch_cluster; p < 4 * watch_cluster + 4; p++)
        if (pp_desc_valid[p] && pp_desc_ready[p])
          taken_cycle[pp_desc_data[64 * p + 13 +: 24]] = now();
    end
  end

  // The victim's own flow is in flight on its processors and queued behind fresh class 2 flows,
  // which a batch of that class takes first. A class 0 descriptor arrives an offset after the
  // descriptor that raises the victim to level 3. Once its head could have been picked, the
  // victim's own issue must pick no class 2 descriptor ahead of it: neither the flow's
  // descriptor that the thief may not take nor the batch pick behind that one. The earliest
  // presentation of the class 0 descriptor is its intake cycle plus the time from intake to a
  // port that the flow's first descriptor took on the idle victim.
  task automatic class_check_trial(input int victim, input int ahead, input int offset, inout int unsigned batches);
    localparam int QUEUED = 9;
    // the dispatcher's first credit comes back as the batch starts, so the victim's own issue
    // picks nothing from the class 2 queue before the batch does
    localparam int RELEASE = 6;
    logic [10:0] flow;
    int unsigned first;
    int unsigned late;
    int unsigned queued [$];
    int unsigned waited;
    longint unsigned latency;
    longint unsigned earliest;
    string what;

    what = $sformatf("victim %0d, %0d fresh flows, offset %0d", victim, ahead, offset);
    flow = hash_of(victim, 2);
    intake_cycle.delete();
    taken_cycle.delete();
    watch_cluster = victim;

    // the flow's first descriptor is held on the idle victim
    u_processors.hold = 1'b1;
    first = u_classifier.push(flow, HOLD_HINT);
    waited = 0;
    while (!taken_cycle.exists(first) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (!taken_cycle.exists(first)) begin
      fail($sformatf("%s: the first descriptor of flow %03h was not presented", what, flow));
      u_processors.hold = 1'b0;
      watch_cluster = -1;
      return;
    end
    latency = taken_cycle[first] - intake_cycle[first];

    // class 3 work fills the dispatcher while the victim's processors wait
    u_processors.set_ready(8'(1 << victim), NEVER, 0, 1);
    cycles(4);
    for (int k = 0; k < 4; k++)
      void'(u_classifier.push(hash_of(victim, 3 + 4 * k), 8'd1));
    wait_intake(100);
    cycles(4);

    // the last class 2 descriptor makes the cluster a victim
    for (int k = 0; k < QUEUED; k++)
      queued.push_back(u_classifier.push((k < ahead) ? hash_of(victim, 6 + 4 * k) : flow, 8'd1));
    waited = 0;
    while (!intake_cycle.exists(queued[QUEUED - 1]) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    for (int step = 0; step <= ((offset > RELEASE) ? offset : RELEASE); step++) begin
      if (step == RELEASE)
        u_processors.set_ready(8'(1 << victim), ALWAYS, 100, 1);
      if (step == offset)
        late = u_classifier.push(hash_of(victim, 4 + 4 * offset), 8'd1);
      @(posedge core_clk);
    end
    cycles(16);
    u_processors.hold = 1'b0;
    waited = 0;
    while (u_scoreboard.outstanding() != 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    watch_cluster = -1;

    if (u_scoreboard.state_of[queued[0]] >= 2 && u_scoreboard.port_of[queued[0]] / 4 != victim)
      batches++;
    if (!taken_cycle.exists(late)) begin
      fail($sformatf("%s: the class 0 descriptor was not presented on the victim", what));
      return;
    end
    earliest = intake_cycle[late] + latency;
    foreach (queued[k])
      if (taken_cycle.exists(queued[k]) && taken_cycle[queued[k]] >= earliest && taken_cycle[queued[k]] < taken_cycle[late])
        fail($sformatf("%s: class 2 id %0d presented in cycle %0d, ahead of class 0 id %0d, which could have been presented from cycle %0d",
                       what, queued[k], taken_cycle[queued[k]], late, earliest));
  endtask

  // With the present latencies the class 0 head loads in the cycle of the pick behind the
  // refused descriptor at offset 9 with six fresh flows ahead, and with seven the refused
  // descriptor is the last pick of its batch while class 0 waits.
  task automatic refused_steal_class_check();
    int unsigned trials;
    int unsigned batches;

    // steal enabled, every cluster but the victim an idle thief
    core_reset(24);
    wait_sweep();
    configure(1'b1, 1, 9);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    trials = 0;
    batches = 0;
    for (int victim = 0; victim < CLUSTERS; victim++) begin
      for (int offset = 7; offset <= 11; offset++) begin
        class_check_trial(victim, 6, offset, batches);
        trials++;
      end
      class_check_trial(victim, 7, 4, batches);
      trials++;
    end
    note($sformatf("class check on refused steals: %0d of %0d trials sent a batch", batches, trials));
    if (batches != trials)
      fail($sformatf("%0d of %0d trials sent no batch; the class check on refused steals did not run", trials - batches, trials));
    drain(4000);
    audit_counters();
  endtask

  // refused steals against a victim whose own work is ready

  // the window opens with the victim's first presentation after its processors become ready
  task automatic open_window(input int victim, output int unsigned base, output longint unsigned first);
    int unsigned waited;
    base = u_scoreboard.presented_on[victim];
    waited = 0;
    while (u_scoreboard.presented_on[victim] == base && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scoreboard.presented_on[victim] == base)
      fail($sformatf("cluster %0d presented nothing within 100 cycles of its processors becoming ready", victim));
    first = now();
  endtask

  // The head flow of the victim's fullest queue is owned by a thief that holds its work, so
  // every grant meets a head that the thief may not take, while class 0 and 1 work waits behind
  // it. With steal disabled only the requests that wait from the sweep are served, during the
  // fill, and the window must give the full rate.
  task automatic refused_steal_thief_head(input bit steal);
    localparam int VICTIM = 2;
    localparam int WINDOW = 150;
    logic [10:0] flow;
    int unsigned flow_ids [$];
    byte held [$];
    logic [31:0] requests_first;
    logic [31:0] requests_last;
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int unsigned base;
    int unsigned presented;
    int unsigned rate;
    longint unsigned first;
    int thief;
    int unsigned taken;
    bit moved;

    core_reset(24);
    wait_sweep();
    configure(steal, 4, 16);
    u_processors.set_ready(8'hFF, NEVER, 0, 1);
    u_processors.set_latency(8'hFF, 1, 3);

    // one descriptor per cycle: class 0 flows, one class 2 flow, then class 0 and class 1 flows
    flow = hash_of(VICTIM, 22);
    for (int k = 0; k < 20; k++)
      void'(u_classifier.push(hash_of(VICTIM, 4 * k), 8'd0));
    for (int k = 0; k < 127; k++)
      flow_ids.push_back(u_classifier.push(flow, 8'd0));
    // a thief holds some of the first twenty class 0 flows, so these are not sent again
    for (int k = 0; k < 96; k++)
      void'(u_classifier.push(hash_of(VICTIM, 4 * (20 + k % 44)), 8'd0));
    for (int k = 0; k < 100; k++)
      void'(u_classifier.push(hash_of(VICTIM, 1 + 4 * (k % 64)), 8'd0));
    wait_intake(1000);
    cycles(50);

    // The victim stays below level 3 while the counters are read, so that the requests counted
    // are those that its grants answer in the window, and nothing is stolen after the window.
    reg_write(REG_STEAL_HIGH, 32'd1023);
    cycles(20);
    thief_requests(VICTIM, requests_first);
    counter(VICTIM, SENT, sent_first);
    reg_write(REG_STEAL_HIGH, 32'd16);
    u_processors.set_ready(8'(1 << VICTIM), ALWAYS, 100, 1);
    open_window(VICTIM, base, first);
    while (now() < first + WINDOW - 1)
      @(negedge core_clk);
    presented = u_scoreboard.presented_on[VICTIM] - base;
    foreach (flow_ids[k])
      held.push_back(u_scoreboard.state_of[flow_ids[k]]);
    reg_write(REG_STEAL_HIGH, 32'd1023);
    thief_requests(VICTIM, requests_last);
    counter(VICTIM, SENT, sent_last);
    rate = presented * 1000 / WINDOW;
    note($sformatf("thief-owned head, steal %s: cluster %0d presented %0d in %0d cycles (%0d per 1000); thieves raised %0d requests, cluster %0d sent %0d in batches",
                   steal ? "enabled" : "disabled", VICTIM, presented, WINDOW, rate, requests_last - requests_first,
                   VICTIM, sent_last - sent_first));
    if (steal) begin
      if (requests_last - requests_first < 8)
        fail($sformatf("the idle clusters raised %0d steal requests in the window; no refused steal to measure",
                       requests_last - requests_first));
      if (sent_last != sent_first)
        fail($sformatf("cluster %0d sent %0d descriptors in batches in the window; the thief-owned head case did not run",
                       VICTIM, sent_last - sent_first));
      if (rate < GOAL_PER_KCYCLE)
        fail($sformatf("cluster %0d presented %0d per 1000 cycles while its steals met a head owned by a thief, goal %0d",
                       VICTIM, rate, GOAL_PER_KCYCLE));
    end else if (presented != WINDOW) begin
      fail($sformatf("with steal disabled cluster %0d presented %0d in the %0d-cycle window", VICTIM, presented, WINDOW));
    end

    // the flow's first descriptors went to one thief and still waited there as the window closed
    drain(4000);
    thief = -1;
    taken = 0;
    moved = 1'b0;
    foreach (flow_ids[k]) begin
      int cluster;
      cluster = u_scoreboard.port_of[flow_ids[k]] / 4;
      if (cluster != VICTIM) begin
        if (thief < 0)
          thief = cluster;
        if (cluster != thief || k != taken || held[k] >= 2)
          moved = 1'b1;
        taken++;
      end
    end
    if (steal) begin
      note($sformatf("thief %0d took descriptors 1 to %0d of flow %03h (ids %0d to %0d)", thief, taken, flow,
                     flow_ids[0], flow_ids[taken > 0 ? taken - 1 : 0]));
      if (taken <= 8 || moved)
        fail($sformatf("flow %03h was not held by one thief through the window (%0d descriptors stolen); the thief-owned head case did not run",
                       flow, taken));
    end
    audit_counters();
  endtask

  // The victim's own class 2 flow is in flight on its processors and heads its fullest queue,
  // while class 0 descriptors of other flows arrive between the flow's descriptors. A grant
  // that meets the flow while class 0 is ready must not cost the victim's dispatch. With steal
  // disabled the window must give the full rate.
  task automatic refused_steal_higher_class(input bit steal);
    localparam int VICTIM = 6;
    localparam int WINDOW = 1000;
    localparam int RELEASE = 150;
    logic [10:0] flow;
    logic [31:0] requests_first;
    logic [31:0] requests_last;
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int unsigned base;
    int unsigned presented;
    int unsigned rate;
    int unsigned stolen_first;
    int unsigned idle;
    longint unsigned start;
    longint unsigned first;

    core_reset(24);
    wait_sweep();
    configure(steal, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_ready(8'(1 << VICTIM), NEVER, 0, 1);
    for (int p = 0; p < PROCESSORS; p++) begin
      u_processors.latency_min[p] = 1 + p % 3;
      u_processors.latency_max[p] = 1 + p % 3;
    end

    // the class 2 flow queues while the victim's processors wait
    flow = hash_of(VICTIM, 14);
    start = now();
    for (int k = 0; k < 80; k++)
      void'(u_classifier.push(flow, 8'd0));
    while (now() < start + RELEASE)
      @(negedge core_clk);

    // class 0 flows in turn with the class 2 flow, one descriptor per cycle
    for (int k = 0; k < 520; k++) begin
      void'(u_classifier.push(hash_of(VICTIM, 4 * (k % 64)), 8'd0));
      void'(u_classifier.push(flow, 8'd0));
    end
    u_processors.set_ready(8'(1 << VICTIM), ALWAYS, 100, 1);
    open_window(VICTIM, base, first);
    stolen_first = u_scoreboard.sent_away[VICTIM];
    idle = 0;
    fork
      begin
        while (now() < first + WINDOW - 1) begin
          if (u_scoreboard.flow_busy[flow] == 0 || u_scoreboard.flow_owner[flow] != VICTIM)
            idle++;
          @(negedge core_clk);
        end
        presented = u_scoreboard.presented_on[VICTIM] - base;
      end
      begin
        thief_requests(VICTIM, requests_first);
        counter(VICTIM, SENT, sent_first);
        while (now() < first + WINDOW - 300)
          @(negedge core_clk);
        thief_requests(VICTIM, requests_last);
        counter(VICTIM, SENT, sent_last);
      end
    join
    rate = presented * 1000 / WINDOW;
    note($sformatf("own flow behind class 0, steal %s: cluster %0d presented %0d per 1000 cycles; thieves raised %0d requests, cluster %0d sent %0d in batches; flow %03h had no work in flight on it in %0d cycles",
                   steal ? "enabled" : "disabled", VICTIM, rate, requests_last - requests_first, VICTIM,
                   sent_last - sent_first, flow, idle));
    if (steal) begin
      if (requests_last - requests_first < 40)
        fail($sformatf("the idle clusters raised %0d steal requests in the window; no refused steal to measure",
                       requests_last - requests_first));
      if (sent_last != sent_first || u_scoreboard.sent_away[VICTIM] != stolen_first)
        fail($sformatf("%0d descriptors of cluster %0d were stolen in the window; the own flow case did not run",
                       u_scoreboard.sent_away[VICTIM] - stolen_first, VICTIM));
      // a grant in a cycle without the flow in flight takes the flow, which the check above
      // catches, so a few such cycles are let pass
      if (idle > WINDOW / 100)
        fail($sformatf("flow %03h had no work in flight on cluster %0d in %0d cycles of the window; the own flow case did not run",
                       flow, VICTIM, idle));
      if (rate < GOAL_PER_KCYCLE)
        fail($sformatf("cluster %0d presented %0d per 1000 cycles while steals met its own flow with class 0 ready, goal %0d",
                       VICTIM, rate, GOAL_PER_KCYCLE));
    end else if (presented != WINDOW) begin
      fail($sformatf("with steal disabled cluster %0d presented %0d in the %0d-cycle window", VICTIM, presented, WINDOW));
    end
    drain(4000);
    audit_counters();
  endtask

  // A classifier that offers the victim's class 2 flow while fewer than FEED_FLOW_DEPTH of its
  // descriptors wait, and otherwise class 0 work of other buckets in turn while fewer than
  // FEED_OTHER_DEPTH wait. A descriptor waits from its intake until it is presented on any port.
  localparam int FEED_FLOW_DEPTH = 110;
  localparam int FEED_OTHER_DEPTH = 40;
  localparam int FEED_BUCKETS = 200;
  int feed_victim;
  logic [10:0] feed_flow;
  // a second class 2 flow, offered in turn with the first in blocks of FEED_BLOCK; the same
  // hash as feed_flow gives one flow
  localparam int FEED_BLOCK = 8;
  logic [10:0] feed_flow_second;
  int unsigned feed_block;
  int unsigned feed_flow_ids [$];
  int unsigned feed_other_ids [$];
  int unsigned feed_flow_accepted;
  int unsigned feed_other_accepted;
  int unsigned feed_flow_base;
  int unsigned feed_other_base;
  int unsigned feed_flow_waiting;
  int unsigned feed_other_waiting;
  int unsigned feed_bucket;

  // figures of the counted window
  bit feed_counting;
  int unsigned feed_flow_lowest;
  int unsigned feed_other_lowest;
  int unsigned feed_owner_changes;
  int feed_owner;

  initial begin
    feed_victim = -1;
    feed_counting = 1'b0;
  end

  // The classifier model takes the class from hash bits [4:3], so the class field is rewritten
  // to send buckets of any class as class 0 work.
  function automatic int unsigned push_class(input logic [10:0] hash, input logic [1:0] cls);
    int unsigned id;
    logic [63:0] descriptor;
    id = u_classifier.push(hash, 8'd0);
    descriptor = u_classifier.pending.pop_back();
    descriptor[12:11] = cls;
    u_classifier.pending.push_back(descriptor);
    return id;
  endfunction

  function automatic void feed_step();
    int owner;
    if (feed_victim < 0)
      return;

    // waiting counts
    while (feed_flow_accepted < feed_flow_ids.size() && u_scoreboard.state_of[feed_flow_ids[feed_flow_accepted]] != 0)
      feed_flow_accepted++;
    while (feed_other_accepted < feed_other_ids.size() && u_scoreboard.state_of[feed_other_ids[feed_other_accepted]] != 0)
      feed_other_accepted++;
    feed_flow_waiting = feed_flow_accepted - (u_scoreboard.class_presented_for[feed_victim][2] - feed_flow_base);
    feed_other_waiting = feed_other_accepted - (u_scoreboard.class_presented_for[feed_victim][0] - feed_other_base);

    // window figures
    if (feed_counting) begin
      if (feed_flow_waiting < feed_flow_lowest)
        feed_flow_lowest = feed_flow_waiting;
      if (feed_other_waiting < feed_other_lowest)
        feed_other_lowest = feed_other_waiting;
      owner = u_scoreboard.flow_owner[feed_flow];
      if (owner != feed_owner) begin
        if (owner != feed_victim && feed_owner != feed_victim)
          feed_owner_changes++;
        feed_owner = owner;
      end
    end

    // one offer at a time, the next decided once the last is taken
    if (feed_flow_accepted + feed_other_accepted == feed_flow_ids.size() + feed_other_ids.size()) begin
      if (feed_flow_waiting < FEED_FLOW_DEPTH) begin
        feed_flow_ids.push_back(u_classifier.push((feed_block / FEED_BLOCK) % 2 == 0 ? feed_flow : feed_flow_second, 8'd0));
        feed_block++;
      end else if (feed_other_waiting < FEED_OTHER_DEPTH) begin
        feed_other_ids.push_back(push_class(hash_of(feed_victim, feed_bucket), 2'd0));
        feed_bucket = (feed_bucket + 1) % FEED_BUCKETS;
      end
    end
  endfunction

  // decided after the scoreboard has taken the edge's transfers and before the classifier offers
  always @(posedge core_clk) begin
    if (feed_victim >= 0) begin
      #(core_high / 2);
      feed_step();
    end
  end

  // The victim's fullest queue is headed by its class 2 flow, which each thief granted in turn
  // finds with no work in flight, takes eight descriptors of and owns, so that the next grant,
  // for another thief, is refused. The victim always has class 0 work, and its issue, with the
  // descriptors that it sends in batches, must keep to the goal. With steal disabled the victim
  // must present a descriptor in every cycle of the window.
  task automatic refused_steal_new_owner(input bit steal);
    localparam int VICTIM = 3;
    localparam int RELEASE = 200;
    localparam int WINDOW = 1028;
    logic [31:0] requests_first;
    logic [31:0] requests_last;
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int unsigned presented_first;
    int unsigned stolen_first;
    int unsigned presented;
    int unsigned stolen;
    int unsigned sent;
    int unsigned rate;
    int unsigned waited;
    longint unsigned first;

    core_reset(24);
    wait_sweep();
    configure(steal, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_ready(8'(1 << VICTIM), NEVER, 0, 1);
    u_processors.set_latency(8'hFF, 1, 3);

    // the victim's queues fill while its processors wait
    feed_flow = hash_of(VICTIM, 230);
    feed_flow_second = feed_flow;
    feed_block = 0;
    feed_flow_ids.delete();
    feed_other_ids.delete();
    feed_flow_accepted = 0;
    feed_other_accepted = 0;
    feed_flow_base = u_scoreboard.class_presented_for[VICTIM][2];
    feed_other_base = u_scoreboard.class_presented_for[VICTIM][0];
    feed_flow_waiting = 0;
    feed_other_waiting = 0;
    feed_bucket = 0;
    feed_victim = VICTIM;
    waited = 0;
    while ((feed_flow_waiting < 100 || feed_other_waiting < 30) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (feed_flow_waiting < 100 || feed_other_waiting < 30) begin
      fail($sformatf("after %0d cycles %0d descriptors of flow %03h and %0d class 0 descriptors of cluster %0d waited; the new owner case did not run",
                     waited, feed_flow_waiting, feed_flow, feed_other_waiting, VICTIM));
      feed_victim = -1;
      drain(4000);
      return;
    end
    u_processors.set_ready(8'(1 << VICTIM), ALWAYS, 100, 1);
    first = now() + RELEASE;
    while (now() < first)
      @(negedge core_clk);

    // counter 3 is read from both ends of the window, so both samples lag their edge alike
    presented_first = u_scoreboard.presented_on[VICTIM];
    stolen_first = u_scoreboard.class_stolen_for[VICTIM][2];
    feed_flow_lowest = '1;
    feed_other_lowest = '1;
    feed_owner_changes = 0;
    feed_owner = u_scoreboard.flow_owner[feed_flow];
    feed_counting = 1'b1;
    fork
      begin
        while (now() < first + WINDOW)
          @(negedge core_clk);
        presented = u_scoreboard.presented_on[VICTIM] - presented_first;
        stolen = u_scoreboard.class_stolen_for[VICTIM][2] - stolen_first;
        feed_counting = 1'b0;
      end
      begin
        counter(VICTIM, SENT, sent_first);
        thief_requests(VICTIM, requests_first);
        while (now() < first + WINDOW)
          @(negedge core_clk);
        counter(VICTIM, SENT, sent_last);
        thief_requests(VICTIM, requests_last);
      end
    join
    feed_victim = -1;
    sent = sent_last - sent_first;
    rate = (presented + sent) * 1000 / WINDOW;
    note($sformatf("new owner per grant, steal %s: cluster %0d presented %0d and sent %0d in batches in %0d cycles (%0d per 1000); thieves raised %0d requests, flow %03h changed owner between thieves %0d times; fewest waiting: %0d of flow %03h, %0d of class 0",
                   steal ? "enabled" : "disabled", VICTIM, presented, sent, WINDOW, rate,
                   requests_last - requests_first, feed_flow, feed_owner_changes, feed_flow_lowest, feed_flow,
                   feed_other_lowest));
    if (steal) begin
      if (requests_last - requests_first < 16)
        fail($sformatf("the idle clusters raised %0d steal requests in the window; no refused steal to measure",
                       requests_last - requests_first));
      if (sent == 0 || stolen == 0)
        fail($sformatf("cluster %0d sent %0d descriptors in batches in the window, %0d of flow %03h were presented on thieves; the new owner case did not run",
                       VICTIM, sent, stolen, feed_flow));
      if (feed_owner_changes < 2)
        fail($sformatf("flow %03h changed owner between thieves %0d times in the window; the new owner case did not run",
                       feed_flow, feed_owner_changes));
      if (feed_other_lowest == 0 || feed_flow_lowest <= FEED_OTHER_DEPTH)
        fail($sformatf("cluster %0d had %0d class 0 and %0d class 2 descriptors waiting at the least; the new owner case did not run",
                       VICTIM, feed_other_lowest, feed_flow_lowest));
      if (rate < GOAL_PER_KCYCLE)
        fail($sformatf("cluster %0d issued %0d per 1000 cycles while each new owner of flow %03h was refused to the next thief, goal %0d",
                       VICTIM, rate, feed_flow, GOAL_PER_KCYCLE));
    end else if (presented != WINDOW) begin
      fail($sformatf("with steal disabled cluster %0d presented %0d in the %0d-cycle window", VICTIM, presented, WINDOW));
    end
    drain(4000);
    audit_counters();
  endtask

  // A victim whose stolen work comes back out of order. The victim's class 2 flows F and G are
  // offered in blocks of eight, the idle clusters steal them in batches and complete each
  // descriptor 10 to 30 cycles after accepting it, so their completions reach the victim's retire
  // unit through the completion crossbar in the order in which the thieves finish, while the
  // victim's own processors complete theirs in 1 to 3 cycles. The victim always has class 0 work,
  // and its issue, with the descriptors that it sends in batches, must keep to the goal.
  task automatic stolen_completions_out_of_order(input int victim, input int bucket_f, input int bucket_g,
                                                 input int unsigned thief_low, input int unsigned thief_high);
    localparam int RELEASE = 200;
    localparam int WINDOW = 4028;
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int unsigned presented_first;
    int unsigned stolen_first;
    int unsigned presented;
    int unsigned stolen;
    int unsigned sent;
    int unsigned rate;
    int unsigned waited;
    longint unsigned first;

    // the class 0 work comes from buckets below FEED_BUCKETS, so that F and G keep one class
    if (bucket_f < FEED_BUCKETS || bucket_g < FEED_BUCKETS || bucket_f == bucket_g) begin
      fail($sformatf("flows of buckets %0d and %0d: the out-of-order completion case needs two buckets from %0d up",
                     bucket_f, bucket_g, FEED_BUCKETS));
      return;
    end
    core_reset(24);
    wait_sweep();
    configure(1'b1, 4, 16);
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_ready(8'(1 << victim), NEVER, 0, 1);
    u_processors.set_latency(~8'(1 << victim), thief_low, thief_high);
    u_processors.set_latency(8'(1 << victim), 1, 3);

    // the victim's queues fill while its processors wait
    feed_flow = hash_of(victim, bucket_f);
    feed_flow_second = hash_of(victim, bucket_g);
    feed_block = 0;
    feed_flow_ids.delete();
    feed_other_ids.delete();
    feed_flow_accepted = 0;
    feed_other_accepted = 0;
    feed_flow_base = u_scoreboard.class_presented_for[victim][2];
    feed_other_base = u_scoreboard.class_presented_for[victim][0];
    feed_flow_waiting = 0;
    feed_other_waiting = 0;
    feed_bucket = 0;
    feed_victim = victim;
    waited = 0;
    while ((feed_flow_waiting < 100 || feed_other_waiting < 30) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (feed_flow_waiting < 100 || feed_other_waiting < 30) begin
      fail($sformatf("after %0d cycles %0d class 2 descriptors of flows %03h and %03h and %0d class 0 descriptors of cluster %0d waited; the out-of-order completion case did not run",
                     waited, feed_flow_waiting, feed_flow, feed_flow_second, feed_other_waiting, victim));
      feed_victim = -1;
      drain(4000);
      u_processors.set_latency(8'hFF, 1, 3);
      return;
    end
    u_processors.set_ready(8'(1 << victim), ALWAYS, 100, 1);
    first = now() + RELEASE;
    while (now() < first)
      @(negedge core_clk);

    // counter 3 is read from both ends of the window, so both samples lag their edge alike
    presented_first = u_scoreboard.presented_on[victim];
    stolen_first = u_scoreboard.class_stolen_for[victim][2];
    feed_flow_lowest = '1;
    feed_other_lowest = '1;
    feed_owner_changes = 0;
    feed_owner = u_scoreboard.flow_owner[feed_flow];
    feed_counting = 1'b1;
    fork
      begin
        while (now() < first + WINDOW)
          @(negedge core_clk);
        presented = u_scoreboard.presented_on[victim] - presented_first;
        stolen = u_scoreboard.class_stolen_for[victim][2] - stolen_first;
        feed_counting = 1'b0;
      end
      begin
        counter(victim, SENT, sent_first);
        while (now() < first + WINDOW)
          @(negedge core_clk);
        counter(victim, SENT, sent_last);
      end
    join
    feed_victim = -1;
    sent = sent_last - sent_first;
    rate = (presented + sent) * 1000 / WINDOW;
    note($sformatf("stolen completions out of order, thieves %0d to %0d cycles: cluster %0d presented %0d and sent %0d in batches in %0d cycles (%0d per 1000); %0d of flows %03h and %03h presented on thieves; fewest waiting: %0d of class 2, %0d of class 0",
                   thief_low, thief_high, victim, presented, sent, WINDOW, rate, stolen, feed_flow,
                   feed_flow_second, feed_flow_lowest, feed_other_lowest));
    if (sent < 100 || stolen < 100)
      fail($sformatf("cluster %0d sent %0d descriptors in batches in the window and %0d of flows %03h and %03h were presented on thieves; the out-of-order completion case did not run",
                     victim, sent, stolen, feed_flow, feed_flow_second));
    if (feed_other_lowest == 0)
      fail($sformatf("cluster %0d ran out of class 0 work in the window; the out-of-order completion case did not run",
                     victim));
    if (rate < GOAL_PER_KCYCLE)
      fail($sformatf("cluster %0d issued %0d per 1000 cycles while its stolen work came back out of order (thieves %0d to %0d cycles), goal %0d",
                     victim, rate, thief_low, thief_high, GOAL_PER_KCYCLE));
    drain(4000);
    u_processors.set_latency(8'hFF, 1, 3);
    audit_counters();
  endtask

  // core_rst_n falls with a descriptor and a completion offered in every cycle

  // edges counted from the core_clk edge just before core_rst_n falls
  localparam int INTAKE_RESET_EDGE = 4;
  localparam int PARTITION_RESET_EDGE = 7;

  task automatic reset_entry(input real delay);
    int unsigned flooded [$];

    // one completion port of every cluster
    for (int c = 0; c < cluster_count; c++)
      flooded.push_back(4 * c + c % 4);
    @(posedge core_clk);
    #(delay);
    core_rst_n = 1'b0;
    reset_assert_cycle = now();
    foreach (flooded[i])
      u_processors.flood[flooded[i]] = 1'b1;
    for (int index = 1; index <= 16; index++) begin
      @(posedge core_clk);
      if (index >= INTAKE_RESET_EDGE) begin
        if (!cls_desc_valid)
          fail($sformatf("no descriptor offered at edge %0d; the intake case did not run", index));
        else if (cls_desc_ready)
          fail($sformatf("cls_desc transfer at edge %0d after core_rst_n fell, the intake is reset at edge %0d",
                         index, INTAKE_RESET_EDGE));
      end
      if (index >= PARTITION_RESET_EDGE) begin
        foreach (flooded[i]) begin
          if (!pp_cpl_valid[flooded[i]])
            fail($sformatf("no completion offered on port %0d at edge %0d; the completion case did not run",
                           flooded[i], index));
          else if (pp_cpl_ready[flooded[i]])
            fail($sformatf("pp_cpl transfer on port %0d at edge %0d after core_rst_n fell, the partition is reset at edge %0d",
                           flooded[i], index, PARTITION_RESET_EDGE));
        end
      end
    end
    foreach (flooded[i])
      u_processors.flood[flooded[i]] = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_cycle = now();
    wait_sweep();
  endtask

  task automatic reset_entry_edges();
    u_processors.set_ready(8'hFF, ALWAYS, 100, 1);
    u_processors.set_latency(8'hFF, 2, 8);
    shape = UNIFORM;
    traffic_on = 1'b1;
    for (int k = 0; k < 3; k++) begin
      cycles(200);
      reset_entry(core_period * (0.1 + 0.2 * k));
    end
    cycles(200);
    drain(4000);
    audit_counters();
  endtask

  // hresetn falls during the data phase of a read

  task automatic hready_in_reset(input int unsigned offset);
    logic [31:0] data;
    int response;
    logic [31:0] high;
    int unsigned transfers;
    bit waiting;
    string low_edges;
    reg_read(REG_STEAL_HIGH, high);
    transfers = u_ahb.transfers;
    low_edges = "";
    waiting = 1'b0;
    fork
      u_ahb.transfer(1'b0, REG_STEAL_HIGH, 3'd2, 32'h0, data, response);
      begin
        while (u_ahb.transfers == transfers)
          @(negedge hclk);
        repeat (offset) @(negedge hclk);
        @(posedge hclk);
        #(0.1);
        waiting = !ahb_hreadyout;
        hresetn = 1'b0;
        for (int index = 1; index <= 8; index++) begin
          @(posedge hclk);
          @(negedge hclk);
          if (!ahb_hreadyout)
            low_edges = {low_edges, $sformatf(" %0d", index)};
        end
        hresetn = 1'b1;
      end
    join
    if (!waiting)
      fail($sformatf("ahb_hreadyout was high %0d cycles into the data phase; the case did not run", offset));
    else if (low_edges != "")
      fail($sformatf("ahb_hreadyout low after hclk edges%s of hresetn low, hresetn fell %0d cycles into a read's data phase",
                     low_edges, offset));
    reg_expect(REG_STEAL_HIGH, high, $sformatf("read after hresetn %0d cycles into a data phase", offset));
  endtask

  task automatic hready_reset_edges();
    for (int offset = 0; offset < 4; offset++)
      hready_in_reset(offset);
  endtask

  // BIST_STATUS captured just after core_rst_n falls with a finished run

  task automatic bist_status_in_reset(input real phase, inout int unsigned wrong);
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] last;
    logic [47:0] result;
    logic [3:0] captured;
    logic [63:0] out;
    logic [49:0] status;
    bit previous;

    // a core reset withdraws the request, so each try starts a run of its own
    bist_request(1'b1, previous);
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    data = '0;
    for (int n = 0; n < BIST_POLLS && !data[9]; n++)
      reg_read(REG_STATUS, data);
    sram_fail_read(first, result, last);
    if (!first[9] || !last[9] || result != planted) begin
      fail($sformatf("phase %0.1f ns: BIST ended with STATUS %08h and flags %012h, expected done and %012h", phase,
                     last, result, planted));
      return;
    end

    // core_rst_n falls a phase after a tck edge; the TAP stays in Run-Test/Idle at the next edge
    // and enters Capture-DR at the third
    @(posedge tck);
    fork
      begin
        #(phase);
        core_rst_n = 1'b0;
        reset_assert_cycle = now();
        repeat (80) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_release_cycle = now();
      end
      begin
        u_jtag.idle(1);
        u_jtag.shift_dr(50, 64'h0, out);
      end
    join
    status = out[49:0];
    note($sformatf("phase %0.1f ns: BIST_STATUS captured done %0d, fail flags %012h", phase, status[0], status[49:2]));
    if (status[0] ? status[49:2] != planted : status[49:2] != '0) begin
      wrong++;
      fail($sformatf("phase %0.1f ns: BIST_STATUS captured done %0d with fail flags %012h after core_rst_n fell, expected %012h or none",
                     phase, status[0], status[49:2], planted));
    end
    wait_sweep();
  endtask

  // the reset falls 0.5 to 15.5 ns before the next tck edge
  task automatic bist_status_core_reset();
    real phases [4] = '{4.5, 11.0, 17.0, 19.5};
    int unsigned wrong;
    u_jtag.to_idle();
    if (planted == '0)
      fail("no SRAM defect planted; the BIST status case needs +sram_defect=n");
    wrong = 0;
    foreach (phases[k])
      bist_status_in_reset(phases[k], wrong);
    note($sformatf("%0d of 4 captures after core_rst_n read done with flags other than the failing SRAM's, or flags without done",
                   wrong));
  endtask

endmodule
