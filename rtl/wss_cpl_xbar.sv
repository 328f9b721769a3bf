module wss_cpl_xbar
  import wss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [CLUSTERS-1:0]               cx_out_valid,
  output logic [CLUSTERS-1:0]               cx_out_ready,
  input  logic [CLUSTERS-1:0][HOME_W-1:0]   cx_out_home,
  input  logic [CLUSTERS-1:0][TAG_W-1:0]    cx_out_tag,
  input  logic [CLUSTERS-1:0][CPL_W-1:0]    cx_out_data,

  output logic [CLUSTERS-1:0]               cx_in_valid,
  input  logic [CLUSTERS-1:0]               cx_in_ready,
  output logic [CLUSTERS-1:0][TAG_W-1:0]    cx_in_tag,
  output logic [CLUSTERS-1:0][CPL_W-1:0]    cx_in_data
);

  localparam int PAYLOAD_W = TAG_W + CPL_W;

  logic [CLUSTERS-1:0]                  source_valid;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]    source_dest;
  logic [CLUSTERS-1:0][PAYLOAD_W-1:0]   source_payload;
  logic [CLUSTERS-1:0]                  source_taken;
  logic [CLUSTERS-1:0]                  sink_ready;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]    grant;

  function automatic logic [CLUSTERS-1:0] lowest_bit(input logic [CLUSTERS-1:0] vector);
    return vector & (~vector + CLUSTERS'(1));
  endfunction

  // stage 1, one register and skid entry per source
  for (genvar s = 0; s < CLUSTERS; s++) begin : g_source
    logic                  ready_q;
    logic                  skid_valid;
    logic [HOME_W-1:0]     skid_home;
    logic [PAYLOAD_W-1:0]  skid_payload;
    logic [PAYLOAD_W-1:0]  payload_q;
    logic                  accept;
    logic                  move;
    logic                  load;
    logic                  skid_load;
    logic                  skid_valid_next;
    logic [HOME_W-1:0]     next_home;
    logic                  main_clk;
    logic                  skid_clk;

    assign accept = cx_out_valid[s] & ready_q;
    assign move = ~source_valid[s] | source_taken[s];
    assign load = move & (skid_valid | accept);
    assign skid_load = accept & ~move;
    assign skid_valid_next = skid_valid ? ~move : skid_load;
    assign next_home = skid_valid ? skid_home : cx_out_home[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        skid_valid <= 1'b0;
        source_valid[s] <= 1'b0;
        source_dest[s] <= '0;
      end else begin
        ready_q <= ~skid_valid_next;
        skid_valid <= skid_valid_next;
        if (move) begin
          source_valid[s] <= skid_valid | accept;
          source_dest[s] <= (skid_valid | accept) ? CLUSTERS'(1) << next_home : '0;
        end
      end
    end

    wss_clock_gate u_main_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    always_ff @(posedge main_clk) begin
      payload_q <= skid_valid ? skid_payload : {cx_out_tag[s], cx_out_data[s]};
    end

    assign source_payload[s] = payload_q;

    wss_clock_gate u_skid_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_home <= cx_out_home[s];
      skid_payload <= {cx_out_tag[s], cx_out_data[s]};
    end

    assign cx_out_ready[s] = ready_q;

    always_comb begin
      source_taken[s] = 1'b0;
      for (int d = 0; d < CLUSTERS; d++)
        source_taken[s] |= grant[d][s];
    end
  end

  // stage 2, round robin per destination, one register and skid entry each
  for (genvar d = 0; d < CLUSTERS; d++) begin : g_sink
    logic [CLUSTERS-1:0]   request;
    logic [CLUSTERS-1:0]   masked;
    logic [CLUSTERS-1:0]   mask;
    logic                  granted;
    logic [PAYLOAD_W-1:0]  granted_payload;
    logic                  out_valid;
    logic [PAYLOAD_W-1:0]  out_payload;
    logic                  skid_valid;
    logic [PAYLOAD_W-1:0]  skid_payload;
    logic                  move;
    logic                  load;
    logic                  skid_load;
    logic                  out_clk;
    logic                  skid_clk;

    always_comb begin
      for (int s = 0; s < CLUSTERS; s++)
        request[s] = source_valid[s] & source_dest[s][d];
    end

    assign masked = request & mask;
    assign grant[d] = ~sink_ready[d] ? '0 : (|masked) ? lowest_bit(masked) : lowest_bit(request);
    assign granted = |request & sink_ready[d];

    always_comb begin
      granted_payload = '0;
      for (int s = 0; s < CLUSTERS; s++)
        granted_payload |= grant[d][s] ? source_payload[s] : '0;
    end

    assign sink_ready[d] = ~skid_valid;
    assign move = ~out_valid | cx_in_ready[d];
    assign load = move & (skid_valid | granted);
    assign skid_load = granted & ~move;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask <= '0;
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (granted)
          mask <= ~(grant[d] | (grant[d] - CLUSTERS'(1)));
        if (move)
          out_valid <= skid_valid | granted;
        if (skid_valid)
          skid_valid <= ~move;
        else
          skid_valid <= skid_load;
      end
    end

    wss_clock_gate u_out_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_payload <= skid_valid ? skid_payload : granted_payload;
    end

    wss_clock_gate u_skid_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_payload <= granted_payload;
    end

    assign cx_in_valid[d] = out_valid;
    assign cx_in_tag[d] = out_payload[PAYLOAD_W-1:CPL_W];
    assign cx_in_data[d] = out_payload[CPL_W-1:0];
  end

endmodule
