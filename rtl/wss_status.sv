module wss_status
  import wss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PORTS-1:0] ev_presented,
  input  logic             ev_egress,
  input  logic             ev_batch_received,
  input  logic             ev_batch_sent,
  input  logic             ev_refused,
  input  logic             ev_request,
  input  logic [PORTS-1:0] ev_dropped,
  input  logic [STS_W-1:0] steal_time_max,
  input  logic [2:0]       sts_sel,
  output logic [STS_W-1:0] sts_data
);

  localparam int COUNTERS = 7;
  localparam int STEP_W = $clog2(PORTS + 1);

  logic [2:0]                         select;
  logic [STEP_W-1:0]                  presented;
  logic [STEP_W-1:0]                  dropped;
  logic [COUNTERS-1:0][STEP_W-1:0]    step;
  logic [COUNTERS-1:0][STS_W-1:0]     counter;

  always_comb begin
    presented = '0;
    dropped   = '0;
    for (int p = 0; p < PORTS; p++) begin
      presented = presented + STEP_W'(ev_presented[p]);
      dropped   = dropped + STEP_W'(ev_dropped[p]);
    end
  end

  // increments, registered so that each counter starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[0] <= presented;
      step[1] <= STEP_W'(ev_egress);
      step[2] <= STEP_W'(ev_batch_received);
      step[3] <= STEP_W'(ev_batch_sent);
      step[4] <= STEP_W'(ev_refused);
      step[5] <= STEP_W'(ev_request);
      step[6] <= dropped;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic             gated_clk;
    logic [STS_W-1:0] value;

    assign counter[c] = value;

    wss_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (step[c] != '0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + STS_W'(step[c]);
      end
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select   <= '0;
      sts_data <= '0;
    end else begin
      select   <= sts_sel;
      sts_data <= (select == 3'd7) ? steal_time_max : counter[select];
    end
  end

endmodule
