module wss_batch_xbar
  import wss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              check_en,
  input  logic                              scan_en,

  input  logic [CLUSTERS-1:0][HOME_W-1:0]   route,

  input  logic [CLUSTERS-1:0]               bout_valid,
  input  logic [CLUSTERS-1:0]               bout_last,
  input  logic [CLUSTERS-1:0]               bout_empty,
  input  logic [CLUSTERS-1:0][DESC_W-1:0]   bout_data,
  input  logic [CLUSTERS-1:0][TAG_W-1:0]    bout_tag,

  output logic [CLUSTERS-1:0]               bin_valid,
  output logic [CLUSTERS-1:0]               bin_last,
  output logic [CLUSTERS-1:0]               bin_empty,
  output logic [CLUSTERS-1:0][HOME_W-1:0]   bin_home,
  output logic [CLUSTERS-1:0][DESC_W-1:0]   bin_data,
  output logic [CLUSTERS-1:0][TAG_W-1:0]    bin_tag,

  output logic [CLUSTERS-1:0]               victim_done,
  output logic [CLUSTERS-1:0]               thief_done
);

  logic [CLUSTERS-1:0]                  source_valid;
  logic [CLUSTERS-1:0]                  source_last;
  logic [CLUSTERS-1:0]                  source_empty;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]    source_dest;
  logic [CLUSTERS-1:0][DESC_W-1:0]      source_data;
  logic [CLUSTERS-1:0][TAG_W-1:0]       source_tag;
  logic [CLUSTERS-1:0]                  batch_open;

  // stage 1, one register per victim
  for (genvar v = 0; v < CLUSTERS; v++) begin : g_source
    logic              source_clk;
    logic [DESC_W-1:0] data_q;
    logic [TAG_W-1:0]  tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_valid[v] <= 1'b0;
        source_last[v] <= 1'b0;
        source_empty[v] <= 1'b0;
        source_dest[v] <= '0;
        batch_open[v] <= 1'b0;
        victim_done[v] <= 1'b0;
      end else begin
        source_valid[v] <= bout_valid[v];
        source_last[v] <= bout_last[v];
        source_empty[v] <= bout_empty[v];
        source_dest[v] <= bout_valid[v] ? CLUSTERS'(1) << route[v] : '0;
        batch_open[v] <= bout_valid[v] & ~bout_last[v];
        victim_done[v] <= source_valid[v] & source_last[v];
      end
    end

    wss_clock_gate u_source_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (bout_valid[v]),
      .scan_en   (scan_en),
      .gated_clk (source_clk)
    );

    always_ff @(posedge source_clk) begin
      data_q <= bout_data[v];
      tag_q <= bout_tag[v];
    end

    assign source_data[v] = data_q;
    assign source_tag[v] = tag_q;

    // beats of one batch come in consecutive cycles
    always_ff @(posedge clk) begin
      if (check_en & rst_n & batch_open[v])
        assert (bout_valid[v]);
    end
  end

  // stage 2, one register per thief
  for (genvar t = 0; t < CLUSTERS; t++) begin : g_dest
    logic [CLUSTERS-1:0] select;
    logic                sink_clk;
    logic                next_last;
    logic                next_empty;
    logic [HOME_W-1:0]   next_home;
    logic [DESC_W-1:0]   next_data;
    logic [TAG_W-1:0]    next_tag;
    logic [DESC_W-1:0]   data_q;
    logic [TAG_W-1:0]    tag_q;

    always_comb begin
      for (int v = 0; v < CLUSTERS; v++)
        select[v] = source_dest[v][t];
    end

    always_comb begin
      next_last = 1'b0;
      next_empty = 1'b0;
      next_home = '0;
      next_data = '0;
      next_tag = '0;
      for (int v = 0; v < CLUSTERS; v++) begin
        next_last |= select[v] & source_last[v];
        next_empty |= select[v] & source_empty[v];
        next_home |= select[v] ? HOME_W'(v) : '0;
        next_data |= select[v] ? source_data[v] : '0;
        next_tag |= select[v] ? source_tag[v] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bin_valid[t] <= 1'b0;
        bin_last[t] <= 1'b0;
        bin_empty[t] <= 1'b0;
        bin_home[t] <= '0;
      end else begin
        bin_valid[t] <= |select;
        bin_last[t] <= next_last;
        bin_empty[t] <= next_empty;
        bin_home[t] <= next_home;
      end
    end

    wss_clock_gate u_sink_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (|select),
      .scan_en   (scan_en),
      .gated_clk (sink_clk)
    );

    always_ff @(posedge sink_clk) begin
      data_q <= next_data;
      tag_q <= next_tag;
    end

    assign bin_data[t] = data_q;
    assign bin_tag[t] = tag_q;

    assign thief_done[t] = bin_valid[t] & bin_last[t];

    // one victim per thief at a time
    always_ff @(posedge clk) begin
      if (check_en & rst_n)
        assert ((select & (select - CLUSTERS'(1))) == '0);
    end
  end

endmodule
