module wss_intake
  import wss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_early_n,
  input  logic                              scan_en,
  input  logic [CLUSTERS-1:0]               init_done,

  input  logic [DESC_W-1:0]                 cls_desc_data,
  input  logic                              cls_desc_valid,
  output logic                              cls_desc_ready,

  output logic [CLUSTERS-1:0][DESC_W-1:0]   in_desc_data,
  output logic [CLUSTERS-1:0]               in_desc_valid,
  input  logic [CLUSTERS-1:0]               in_desc_ready
);

  logic                   open_q;
  logic                   ready_q;
  logic                   west_accept;
  logic                   west_valid;
  logic [DESC_W-1:0]      west_data;
  logic                   west_skid_valid;
  logic [DESC_W-1:0]      west_skid_data;
  logic                   west_move;
  logic                   west_skid_load;
  logic                   west_skid_valid_next;
  logic                   west_clk;
  logic                   west_skid_clk;

  logic [CLUSTERS-1:0]    bus_valid;
  logic [DESC_W-1:0]      bus_data;
  logic [CLUSTERS-1:0]    bus_ready;
  logic                   bus_free;
  logic                   bus_clk;

  // intake opens once every sweep has ended
  always_ff @(posedge clk) begin
    if (!rst_n)
      open_q <= 1'b0;
    else
      open_q <= &init_done;
  end

  // west input register and its skid entry
  assign west_accept = cls_desc_valid & ready_q;
  assign west_move = ~west_valid | bus_free;
  assign west_skid_load = west_accept & ~west_move;
  assign west_skid_valid_next = west_skid_valid ? ~west_move : west_skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_skid_valid <= 1'b0;
    end else begin
      if (west_move)
        west_valid <= west_skid_valid | west_accept;
      west_skid_valid <= west_skid_valid_next;
    end
  end

  // ready is reset one edge ahead of the registers behind it, so that no descriptor is taken
  // at the edge that resets them
  always_ff @(posedge clk) begin
    if (!rst_early_n)
      ready_q <= 1'b0;
    else
      ready_q <= open_q & ~west_skid_valid_next;
  end

  assign cls_desc_ready = ready_q;

  wss_clock_gate u_west_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (west_move & (west_skid_valid | west_accept)),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= west_skid_valid ? west_skid_data : cls_desc_data;
  end

  wss_clock_gate u_west_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (west_skid_load),
    .scan_en   (scan_en),
    .gated_clk (west_skid_clk)
  );

  always_ff @(posedge west_skid_clk) begin
    west_skid_data <= cls_desc_data;
  end

  // spine bus with one valid per cluster
  assign bus_free = ~(|bus_valid) | (|(bus_valid & bus_ready));

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= '0;
    else if (bus_free)
      bus_valid <= west_valid ? CLUSTERS'(1) << west_data[HOME_W-1:0] : '0;
  end

  wss_clock_gate u_bus_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bus_free & west_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= west_data;
  end

  // skid buffer beside each cluster
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic              out_valid;
    logic [DESC_W-1:0] out_data;
    logic              skid_valid;
    logic [DESC_W-1:0] skid_data;
    logic              take;
    logic              out_move;
    logic              out_load;
    logic              skid_load;
    logic              out_clk;
    logic              skid_clk;

    assign bus_ready[c] = ~skid_valid;
    assign take = bus_valid[c] & ~skid_valid;
    assign out_move = ~out_valid | in_desc_ready[c];
    assign out_load = out_move & (skid_valid | take);
    assign skid_load = take & ~out_move;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (out_move)
          out_valid <= skid_valid | take;
        if (skid_valid)
          skid_valid <= ~out_move;
        else
          skid_valid <= skid_load;
      end
    end

    wss_clock_gate u_out_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_valid ? skid_data : bus_data;
    end

    wss_clock_gate u_skid_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= bus_data;
    end

    assign in_desc_valid[c] = out_valid;
    assign in_desc_data[c] = out_data;
  end

endmodule
