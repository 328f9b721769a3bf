module wss_regfile
  import wss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              hclk_rst_n,

  input  logic                              reg_req,
  input  logic [9:0]                        reg_addr,
  input  logic                              reg_write,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic                              core_ready,

  input  logic [CLUSTERS-1:0]               init_done,
  input  logic                              bist_running,
  input  logic                              bist_done,
  input  logic [CLUSTERS-1:0]               bist_failed_cluster,
  input  logic [CLUSTERS*SRAMS-1:0]         bist_sram_fail,

  output logic                              cfg_steal_en,
  output logic [QUEUE_COUNT_W-1:0]          cfg_steal_low,
  output logic [QUEUE_COUNT_W-1:0]          cfg_steal_high,
  output logic [2:0]                        sts_sel,
  input  logic [CLUSTERS-1:0][STS_W-1:0]    sts_data
);

  localparam logic [31:0] ID_VALUE = 32'h5753_5302;

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_STEAL_LOW      = 10'h002;
  localparam logic [9:0] ADDR_STEAL_HIGH     = 10'h003;
  localparam logic [9:0] ADDR_STATUS         = 10'h004;
  localparam logic [9:0] ADDR_COUNTER_SELECT = 10'h005;
  localparam logic [9:0] ADDR_COUNTER_VALUE  = 10'h006;
  localparam logic [9:0] ADDR_BIST_FAIL      = 10'h007;
  localparam logic [9:0] ADDR_BIST_SRAM_FAIL_LOW  = 10'h008;
  localparam logic [9:0] ADDR_BIST_SRAM_FAIL_HIGH = 10'h009;

  logic        req_sync;
  logic        hclk_alive;
  logic        ready_q;
  logic        start;
  logic [2:0]  counter_cluster;
  logic [31:0] read_value;
  logic        rdata_clk;

  // request and hclk reset crossings
  wss_sync #(.STAGES(2), .WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  wss_sync #(.STAGES(3), .WIDTH(1)) u_hclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_rst_n),
    .q     (hclk_alive)
  );

  // registers are reachable once every sweep has ended
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= &init_done;
  end

  assign core_ready = ready_q;

  // four-phase handshake, core half
  // a request left over from before a core reset is never served, because the
  // sweep keeps ready_q low far longer than hclk takes to abandon it
  assign start = req_sync & ~reg_ack & hclk_alive & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !hclk_alive) begin
      reg_ack <= 1'b0;
    end else begin
      if (start)
        reg_ack <= 1'b1;
      else if (!req_sync)
        reg_ack <= 1'b0;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_steal_en <= 1'b1;
      cfg_steal_low <= QUEUE_COUNT_W'(4);
      cfg_steal_high <= QUEUE_COUNT_W'(16);
      sts_sel <= '0;
      counter_cluster <= '0;
    end else if (start && reg_write) begin
      case (reg_addr)
        ADDR_CONTROL:
          cfg_steal_en <= reg_wdata[0];
        ADDR_STEAL_LOW:
          cfg_steal_low <= reg_wdata[QUEUE_COUNT_W-1:0];
        ADDR_STEAL_HIGH:
          cfg_steal_high <= reg_wdata[QUEUE_COUNT_W-1:0];
        ADDR_COUNTER_SELECT: begin
          sts_sel <= reg_wdata[2:0];
          counter_cluster <= reg_wdata[6:4];
        end
        default: ;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (reg_addr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CONTROL:
        read_value = 32'(cfg_steal_en);
      ADDR_STEAL_LOW:
        read_value = 32'(cfg_steal_low);
      ADDR_STEAL_HIGH:
        read_value = 32'(cfg_steal_high);
      ADDR_STATUS:
        read_value = 32'({|bist_failed_cluster, bist_done, bist_running, init_done});
      ADDR_COUNTER_SELECT:
        read_value = 32'({counter_cluster, 1'b0, sts_sel});
      ADDR_COUNTER_VALUE:
        read_value = sts_data[counter_cluster];
      ADDR_BIST_FAIL:
        read_value = 32'(bist_failed_cluster);
      ADDR_BIST_SRAM_FAIL_LOW:
        read_value = bist_sram_fail[31:0];
      ADDR_BIST_SRAM_FAIL_HIGH:
        read_value = 32'(bist_sram_fail[CLUSTERS*SRAMS-1:32]);
      default:
        read_value = '0;
    endcase
  end

  // read data must stay still while the acknowledge may be sampled in hclk,
  // also through a core reset, so this gate is not forced on by rst_n
  wss_clock_gate u_rdata_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (start & ~reg_write),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_value;
  end

endmodule
