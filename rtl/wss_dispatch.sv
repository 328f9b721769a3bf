module wss_dispatch
  import wss_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_early_n,
  input  logic                               scan_en,
  input  logic                               init_done,
  input  logic [HOME_W-1:0]                  cluster_id,

  input  logic                               loc_valid,
  input  logic [DESC_W-1:0]                  loc_desc,
  input  logic [TAG_W-1:0]                   loc_tag,
  output logic                               loc_credit_return,

  input  logic                               stl_bin_valid,
  input  logic                               stl_bin_last,
  input  logic                               stl_bin_empty,
  input  logic [HOME_W-1:0]                  stl_bin_home,
  input  logic [DESC_W-1:0]                  stl_bin_data,
  input  logic [TAG_W-1:0]                   stl_bin_tag,
  output logic                               batch_buffer_free,
  output logic                               batch_write,
  output logic                               batch_end,

  output logic [PORTS*DESC_W-1:0]            pp_desc_data,
  output logic [PORTS-1:0]                   pp_desc_valid,
  input  logic [PORTS-1:0]                   pp_desc_ready,
  input  logic [PORTS*CPL_W-1:0]             pp_cpl_data,
  input  logic [PORTS-1:0]                   pp_cpl_valid,
  output logic [PORTS-1:0]                   pp_cpl_ready,

  output logic [PORTS-1:0]                   cpl_valid,
  output logic [PORTS-1:0][TAG_W-1:0]        cpl_tag,
  output logic [PORTS-1:0][CPL_W-1:0]        cpl_data,
  input  logic [PORTS-1:0]                   cpl_take,

  output logic                               cx_out_valid,
  input  logic                               cx_out_ready,
  output logic [HOME_W-1:0]                  cx_out_home,
  output logic [TAG_W-1:0]                   cx_out_tag,
  output logic [CPL_W-1:0]                   cx_out_data,

  output logic [PORTS-1:0]                   ev_presented,
  output logic [PORTS-1:0]                   ev_dropped
);

  localparam int WORK_W = DESC_W + TAG_W;
  localparam int TRACK_W = 1 + HOME_W + TAG_W;
  localparam int LOCAL_DEPTH = 4;
  localparam int TRACK_PTR_W = $clog2(TRACK_DEPTH);
  localparam int BATCH_PTR_W = $clog2(BATCH_MAX);

  // local issue FIFO
  logic [WORK_W-1:0] local_entry [LOCAL_DEPTH];
  logic [2:0]        local_write_ptr;
  logic [2:0]        local_read_ptr;
  logic              local_valid;
  logic [WORK_W-1:0] local_head;
  logic              local_pop;

  for (genvar i = 0; i < LOCAL_DEPTH; i++) begin : g_local
    logic              load;
    logic              gated_clk;
    logic [WORK_W-1:0] value;

    assign load           = loc_valid & (local_write_ptr[1:0] == 2'(i));
    assign local_entry[i] = value;

    wss_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {loc_desc, loc_tag};
    end
  end

  assign local_valid = local_write_ptr != local_read_ptr;
  assign local_head  = local_entry[local_read_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_ptr   <= 3'd0;
      local_read_ptr    <= 3'd0;
      loc_credit_return <= 1'b0;
    end else begin
      if (loc_valid) begin
        local_write_ptr <= local_write_ptr + 3'd1;
      end
      if (local_pop) begin
        local_read_ptr <= local_read_ptr + 3'd1;
      end
      loc_credit_return <= local_pop;
    end
  end

  // batch input register
  logic              bin_valid;
  logic              bin_last;
  logic              bin_empty;
  logic [HOME_W-1:0] bin_home;
  logic [WORK_W-1:0] bin_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= stl_bin_valid;
    end
    if (stl_bin_valid) begin
      bin_last  <= stl_bin_last;
      bin_empty <= stl_bin_empty;
      bin_home  <= stl_bin_home;
      bin_work  <= {stl_bin_data, stl_bin_tag};
    end
  end

  assign batch_write = bin_valid & ~bin_empty;
  assign batch_end   = bin_valid & bin_last;

  // batch buffers, filled and drained in turn
  logic [WORK_W-1:0]        batch_entry [BATCH_BUFFERS][BATCH_MAX];
  logic [BATCH_BUFFERS-1:0][HOME_W-1:0]    batch_home;
  logic [BATCH_BUFFERS-1:0][BATCH_PTR_W:0] batch_written;
  logic [BATCH_BUFFERS-1:0][BATCH_PTR_W:0] batch_read;
  logic [BATCH_BUFFERS-1:0] batch_complete;
  logic                     fill_buffer;
  logic                     drain_buffer;
  logic                     batch_valid;
  logic [WORK_W-1:0]        batch_head;
  logic                     batch_pop;
  logic                     drain_done;

  for (genvar b = 0; b < BATCH_BUFFERS; b++) begin : g_batch
    for (genvar i = 0; i < BATCH_MAX; i++) begin : g_entry
      logic              load;
      logic              gated_clk;
      logic [WORK_W-1:0] value;

      assign load              = batch_write & (fill_buffer == 1'(b)) & (batch_written[b] == (BATCH_PTR_W + 1)'(i));
      assign batch_entry[b][i] = value;

      wss_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= bin_work;
      end
    end
  end

  assign batch_buffer_free = (batch_written[fill_buffer] == '0) & ~batch_complete[fill_buffer];
  assign batch_valid       = batch_read[drain_buffer] != batch_written[drain_buffer];
  assign batch_head        = batch_entry[drain_buffer][batch_read[drain_buffer][BATCH_PTR_W-1:0]];

  // free the drained buffer together with its last pop
  assign drain_done = batch_complete[drain_buffer] &
                      ((batch_read[drain_buffer] + (BATCH_PTR_W + 1)'(batch_pop)) == batch_written[drain_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_written  <= '0;
      batch_read     <= '0;
      batch_complete <= '0;
      fill_buffer    <= 1'b0;
      drain_buffer   <= 1'b0;
    end else begin
      if (batch_write) begin
        batch_written[fill_buffer] <= batch_written[fill_buffer] + 1'b1;
      end
      if (batch_end & (batch_write | (batch_written[fill_buffer] != '0))) begin
        batch_complete[fill_buffer] <= 1'b1;
        fill_buffer                 <= ~fill_buffer;
      end
      if (batch_pop) begin
        batch_read[drain_buffer] <= batch_read[drain_buffer] + 1'b1;
      end
      if (drain_done) begin
        batch_written[drain_buffer]  <= '0;
        batch_read[drain_buffer]     <= '0;
        batch_complete[drain_buffer] <= 1'b0;
        drain_buffer                 <= ~drain_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid & (batch_written[fill_buffer] == '0)) begin
      batch_home[fill_buffer] <= bin_home;
    end
  end

  // processor port selection
  logic [PORTS-1:0]                    port_open;
  logic [PORTS-1:0]                    port_grant;
  logic [$clog2(PORTS)-1:0]            port_pointer;
  logic                                send;
  logic                                send_batch;
  logic [WORK_W-1:0]                   send_work;
  logic [HOME_W-1:0]                   send_home;
  logic [PORTS-1:0][1:0]               desc_occupancy;
  logic [PORTS-1:0][TRACK_PTR_W:0]     track_count;
  logic [PORTS-1:0]                    desc_ready_q;

  // pp_desc_ready arrives late in the cycle, so a port opens on the ready of the cycle before.
  // A port whose ready has just fallen still takes the pick of that cycle into its skid entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_q <= '0;
    end else begin
      desc_ready_q <= pp_desc_ready;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_open
    assign port_open[p] = init_done & desc_ready_q[p] & (desc_occupancy[p] <= 2'd1) &
                          (track_count[p] != (TRACK_PTR_W + 1)'(TRACK_DEPTH));
  end

  always_comb begin
    logic found;
    found      = 1'b0;
    port_grant = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (!found && i >= int'(port_pointer) && port_open[i]) begin
        found         = 1'b1;
        port_grant[i] = 1'b1;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      if (!found && i < int'(port_pointer) && port_open[i]) begin
        found         = 1'b1;
        port_grant[i] = 1'b1;
      end
    end
  end

  assign send       = (batch_valid | local_valid) & (port_open != '0);
  assign send_batch = batch_valid;
  assign send_work  = send_batch ? batch_head : local_head;
  assign send_home  = send_batch ? batch_home[drain_buffer] : cluster_id;
  assign batch_pop  = send & send_batch;
  assign local_pop  = send & ~send_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pointer <= '0;
    end else if (send) begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_grant[p]) begin
          port_pointer <= $clog2(PORTS)'((p + 1) % PORTS);
        end
      end
    end
  end

  // processor ports
  logic [PORTS-1:0]              cpl_in_valid;
  logic [PORTS-1:0][CPL_W-1:0]   cpl_in_data;
  logic [PORTS-1:0]              cpl_pop;
  logic [PORTS-1:0]              track_valid;
  logic [PORTS-1:0][TRACK_W-1:0] track_head;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                   push;
    logic                   pop;
    logic [TRACK_W-1:0]     entry [TRACK_DEPTH];
    logic [TRACK_PTR_W-1:0] write_ptr;
    logic [TRACK_PTR_W-1:0] read_ptr;

    assign push = send & port_grant[p];

    wss_output_buffer #(
      .WIDTH (DESC_W),
      .DEPTH (1)
    ) u_desc (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (push),
      .in_data   (send_work[WORK_W-1 -: DESC_W]),
      .occupancy (desc_occupancy[p]),
      .out_valid (pp_desc_valid[p]),
      .out_data  (pp_desc_data[p*DESC_W +: DESC_W]),
      .out_ready (pp_desc_ready[p])
    );

    // completion ready falls one edge ahead of the reset of the logic behind it
    wss_input_buffer #(
      .WIDTH (CPL_W)
    ) u_cpl (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (init_done & rst_early_n),
      .in_valid  (pp_cpl_valid[p]),
      .in_ready  (pp_cpl_ready[p]),
      .in_data   (pp_cpl_data[p*CPL_W +: CPL_W]),
      .out_valid (cpl_in_valid[p]),
      .out_data  (cpl_in_data[p]),
      .out_pop   (cpl_pop[p])
    );

    // tracking FIFO
    for (genvar i = 0; i < TRACK_DEPTH; i++) begin : g_track
      logic               gated_clk;
      logic [TRACK_W-1:0] value;

      assign entry[i] = value;

      wss_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (push & (write_ptr == TRACK_PTR_W'(i))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= {send_home == cluster_id, send_home, send_work[TAG_W-1:0]};
      end
    end

    assign pop            = cpl_pop[p] & track_valid[p];
    assign track_valid[p] = track_count[p] != '0;
    assign track_head[p]  = entry[read_ptr];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr      <= '0;
        read_ptr       <= '0;
        track_count[p] <= '0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 1'b1;
        end
        track_count[p] <= track_count[p] + (TRACK_PTR_W + 1)'(push) - (TRACK_PTR_W + 1)'(pop);
      end
    end
  end

  // completion routing
  logic [PORTS-1:0]         drop;
  logic [PORTS-1:0]         remote;
  logic [PORTS-1:0]         remote_grant;
  logic [$clog2(PORTS)-1:0] remote_pointer;
  logic [1:0]               cx_occupancy;
  logic                     cx_push;
  logic [HOME_W-1:0]        cx_home;
  logic [TAG_W-1:0]         cx_tag;
  logic [CPL_W-1:0]         cx_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_route
    logic home_here;

    // the home test is made when the entry is written, to keep it off the completion path
    assign home_here   = track_head[p][TRACK_W-1];
    assign drop[p]     = cpl_in_valid[p] & ~track_valid[p];
    assign cpl_valid[p] = cpl_in_valid[p] & track_valid[p] & home_here;
    assign remote[p]   = cpl_in_valid[p] & track_valid[p] & ~home_here;
    assign cpl_tag[p]  = track_head[p][TAG_W-1:0];
    assign cpl_data[p] = cpl_in_data[p];
    assign cpl_pop[p]  = drop[p] | (cpl_valid[p] & cpl_take[p]) | remote_grant[p];
  end

  always_comb begin
    logic found;
    found        = 1'b0;
    remote_grant = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (!found && i >= int'(remote_pointer) && remote[i] && cx_occupancy <= 2'd1) begin
        found           = 1'b1;
        remote_grant[i] = 1'b1;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      if (!found && i < int'(remote_pointer) && remote[i] && cx_occupancy <= 2'd1) begin
        found           = 1'b1;
        remote_grant[i] = 1'b1;
      end
    end
  end

  always_comb begin
    cx_push = 1'b0;
    cx_home = '0;
    cx_tag  = '0;
    cx_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (remote_grant[p]) begin
        cx_push = 1'b1;
        cx_home = track_head[p][TAG_W +: HOME_W];
        cx_tag  = track_head[p][TAG_W-1:0];
        cx_data = cpl_in_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_pointer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (remote_grant[p]) begin
          remote_pointer <= $clog2(PORTS)'((p + 1) % PORTS);
        end
      end
    end
  end

  wss_output_buffer #(
    .WIDTH (HOME_W + TAG_W + CPL_W),
    .DEPTH (1)
  ) u_cx_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cx_push),
    .in_data   ({cx_home, cx_tag, cx_data}),
    .occupancy (cx_occupancy),
    .out_valid (cx_out_valid),
    .out_data  ({cx_out_home, cx_out_tag, cx_out_data}),
    .out_ready (cx_out_ready)
  );

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_presented <= '0;
      ev_dropped   <= '0;
    end else begin
      ev_presented <= pp_desc_valid & pp_desc_ready;
      ev_dropped   <= drop;
    end
  end

  // The invariants hold from the first reset on. Before it the state is whatever the simulator
  // starts with, and a reset synchronizer without a reset of its own can release rst_n before
  // any reset has reached this block. This flag feeds the assertions only, so synthesis drops it
  // with them.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!loc_valid || (local_write_ptr - local_read_ptr) != 3'd4);
      assert (!batch_write || batch_written[fill_buffer] != (BATCH_PTR_W + 1)'(BATCH_MAX));
      assert ((port_grant & (port_grant - 1'b1)) == '0);
    end
  end

endmodule
