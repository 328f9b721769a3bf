module wss_steal_arbiter
  import wss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [CLUSTERS-1:0][1:0]          stl_load,
  input  logic [CLUSTERS-1:0]               stl_req,
  output logic [CLUSTERS-1:0]               stl_grant_valid,
  output logic [CLUSTERS-1:0][HOME_W-1:0]   stl_grant_thief,

  input  logic [CLUSTERS-1:0]               victim_done,
  input  logic [CLUSTERS-1:0]               thief_done
);

  localparam logic [1:0] LEVEL_VICTIM = 2'd3;

  logic [CLUSTERS-1:0]              req_q;
  logic [CLUSTERS-1:0][1:0]         load_q;
  logic [CLUSTERS-1:0]              pending;
  logic [CLUSTERS-1:0]              thief_busy;
  logic [CLUSTERS-1:0]              victim_busy;
  logic [CLUSTERS-1:0]              thief_mask;
  logic [CLUSTERS-1:0]              victim_mask;

  logic [CLUSTERS-1:0]              eligible;
  logic                             eligible_any;
  logic                             eligible_many;
  logic [CLUSTERS-1:0]              waiting;
  logic [CLUSTERS-1:0]              thief_candidate;
  logic [CLUSTERS-1:0]              thief_pick;
  logic [HOME_W-1:0]                thief_index;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] victim_for;
  logic [CLUSTERS-1:0]              victim_pick;

  function automatic logic [CLUSTERS-1:0] lowest_bit(input logic [CLUSTERS-1:0] vector);
    return vector & (~vector + CLUSTERS'(1));
  endfunction

  function automatic logic [CLUSTERS-1:0] round_robin(input logic [CLUSTERS-1:0] request,
                                                      input logic [CLUSTERS-1:0] mask);
    logic [CLUSTERS-1:0] masked;
    masked = request & mask;
    return (|masked) ? lowest_bit(masked) : lowest_bit(request);
  endfunction

  function automatic logic [CLUSTERS-1:0] above(input logic [CLUSTERS-1:0] onehot);
    return ~(onehot | (onehot - CLUSTERS'(1)));
  endfunction

  // request input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      load_q <= '0;
    end else begin
      req_q <= stl_req;
      load_q <= stl_load;
    end
  end

  // victims at level 3 and not serving a steal
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_eligible
    assign eligible[c] = (load_q[c] == LEVEL_VICTIM) & ~victim_busy[c];
  end

  assign eligible_any = |eligible;
  assign eligible_many = |(eligible & (eligible - CLUSTERS'(1)));

  // a thief is served only when some victim other than itself is free
  assign waiting = (pending | req_q) & ~thief_busy;
  assign thief_candidate = waiting & ({CLUSTERS{eligible_many}} | ({CLUSTERS{eligible_any}} & ~eligible));
  assign thief_pick = round_robin(thief_candidate, thief_mask);

  // victim choice for every possible thief, then select
  for (genvar t = 0; t < CLUSTERS; t++) begin : g_victim_for
    assign victim_for[t] = round_robin(eligible & ~(CLUSTERS'(1) << t), victim_mask);
  end

  always_comb begin
    victim_pick = '0;
    thief_index = '0;
    for (int t = 0; t < CLUSTERS; t++) begin
      victim_pick |= thief_pick[t] ? victim_for[t] : '0;
      thief_index |= thief_pick[t] ? HOME_W'(t) : '0;
    end
  end

  // choice register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      thief_busy <= '0;
      victim_busy <= '0;
      thief_mask <= '0;
      victim_mask <= '0;
      stl_grant_valid <= '0;
      stl_grant_thief <= '0;
    end else begin
      pending <= (pending | req_q) & ~thief_pick;
      thief_busy <= (thief_busy & ~thief_done) | thief_pick;
      victim_busy <= (victim_busy & ~victim_done) | victim_pick;
      if (|thief_pick) begin
        thief_mask <= above(thief_pick);
        victim_mask <= above(victim_pick);
      end
      stl_grant_valid <= victim_pick;
      for (int v = 0; v < CLUSTERS; v++) begin
        if (victim_pick[v])
          stl_grant_thief[v] <= thief_index;
      end
    end
  end

endmodule
