module wss_steal_request
  import wss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic             steal_en,
  input  logic [1:0]       load_level,
  input  logic             batch_buffer_free,
  input  logic             batch_write,
  input  logic             batch_end,
  output logic             stl_req,
  output logic [STS_W-1:0] steal_time_max
);

  logic             request;
  logic             outstanding;
  logic             measuring;
  logic [STS_W-1:0] timer;
  logic             sample_valid;
  logic [STS_W-1:0] sample;
  logic             timer_clk;

  // request
  assign request = init_done & steal_en & (load_level <= 2'd1) & batch_buffer_free & ~outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stl_req     <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      stl_req <= request;
      if (request) begin
        outstanding <= 1'b1;
      end else if (batch_end) begin
        outstanding <= 1'b0;
      end
    end
  end

  // steal time: the timer reads 1 in the cycle of stl_req, so the sample taken while the first
  // descriptor is written is the number of cycles until it is in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring    <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= measuring & batch_write;
      if (request) begin
        measuring <= 1'b1;
      end else if (batch_write | batch_end) begin
        measuring <= 1'b0;
      end
    end
  end

  wss_clock_gate u_timer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (measuring | request),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n | request) begin
      timer <= STS_W'(1);
    end else if (timer != '1) begin
      timer <= timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (measuring & batch_write) begin
      sample <= timer;
    end
  end

  // longest time, compared one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_time_max <= '0;
    end else if (sample_valid & (sample > steal_time_max)) begin
      steal_time_max <= sample;
    end
  end

endmodule
