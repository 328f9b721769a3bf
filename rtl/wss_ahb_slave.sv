module wss_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST,
    ERROR
  } state_t;

  state_t      state;
  logic        slave_rst_n;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        take;
  logic        bad;
  logic        ack_sync;
  logic        ready_sync;
  logic        wdata_clk;

  // the reset is entered through the synchronizer but left on the pin's rising
  // edge, so that a transfer in the first cycle after hresetn is not missed;
  // with the bus idle every flop's next state equals its reset value, so the
  // release needs no synchronizer
  assign slave_rst_n = rst_n | hresetn;

  // request and acknowledge crossings
  wss_sync #(.STAGES(2), .WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (slave_rst_n),
    .d     (reg_ack),
    .q     (ack_sync)
  );

  // kept out of the hclk reset, so that the first access after hresetn sees the
  // true state of the core domain and not the synchronizer's reset value
  wss_sync #(.STAGES(3), .WIDTH(1)) u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~ready_sync;

  // data phase
  always_ff @(posedge clk) begin
    if (!slave_rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      reg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            hreadyout_q <= 1'b0;
            hresp_q <= bad;
            state <= bad ? ERROR : START;
          end else begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end

        START: begin
          if (!ready_sync) begin
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (!ack_sync) begin
            reg_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!ready_sync) begin
            reg_req <= 1'b0;
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (ack_sync) begin
            reg_req <= 1'b0;
            hreadyout_q <= 1'b1;
            if (!reg_write)
              hrdata_q <= reg_rdata;
            state <= IDLE;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          state <= IDLE;
        end
      endcase
    end

    // AHB-Lite wants HREADYOUT high throughout reset, and the synchronized reset arrives only
    // at the third edge, so the pin sets this one register from the first
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
    end
  end

  // request fields have no reset and the gate is not forced on by rst_n, so
  // they never move under a request that the core side may still be sampling
  always_ff @(posedge clk) begin
    if (state == IDLE && take) begin
      reg_addr <= ahb_haddr[11:2];
      reg_write <= ahb_hwrite;
    end
  end

  // write data is held by the master for the whole data phase
  wss_clock_gate u_wdata_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (state == START),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    reg_wdata <= ahb_hwdata;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
