`timescale 1ns/1ps

module wss_processors (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [2047:0] pp_desc_data,
  input  logic [31:0]   pp_desc_valid,
  output logic [31:0]   pp_desc_ready,
  output logic [1535:0] pp_cpl_data,
  output logic [31:0]   pp_cpl_valid,
  input  logic [31:0]   pp_cpl_ready
);

  localparam int PROCESSORS = 32;
  localparam int DEPTH = 64;
  localparam int TRACKING = 8;
  localparam byte NEVER = 0;
  localparam byte ALWAYS = 1;
  localparam byte RANDOM = 2;
  localparam byte ONE_IN = 3;
  localparam logic [7:0] HOLD_HINT = 8'hFF;

  // per processor settings, written by the test
  byte ready_mode [PROCESSORS];
  int unsigned ready_percent [PROCESSORS];
  int unsigned ready_period [PROCESSORS];
  int unsigned latency_min [PROCESSORS];
  int unsigned latency_max [PROCESSORS];
  bit stray [PROCESSORS];
  bit flood [PROCESSORS];
  bit hold;

  logic [47:0] ring_data [PROCESSORS][DEPTH];
  longint unsigned ring_due [PROCESSORS][DEPTH];
  bit ring_held [PROCESSORS][DEPTH];
  int unsigned ring_read [PROCESSORS];
  int unsigned ring_write [PROCESSORS];
  int unsigned ring_count [PROCESSORS];
  bit cpl_taken [PROCESSORS];
  bit cpl_stray [PROCESSORS];
  int unsigned accepted [PROCESSORS];
  int unsigned strays_sent [PROCESSORS];

  int processor_count;
  longint unsigned cycle;
  longint unsigned random_state;
  int unsigned errors;
  string test_name;

  initial begin
    pp_desc_ready = '0;
    pp_cpl_data = '0;
    pp_cpl_valid = '0;
    hold = 1'b0;
    processor_count = PROCESSORS;
    cycle = 0;
    errors = 0;
    random_state = 64'h2545F4914F6CDD1D;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int p = 0; p < PROCESSORS; p++) begin
      ready_mode[p] = ALWAYS;
      ready_percent[p] = 100;
      ready_period[p] = 1;
      latency_min[p] = 8;
      latency_max[p] = 8;
      stray[p] = 1'b0;
      flood[p] = 1'b0;
      ring_read[p] = 0;
      ring_write[p] = 0;
      ring_count[p] = 0;
      cpl_taken[p] = 1'b0;
      cpl_stray[p] = 1'b0;
      accepted[p] = 0;
      strays_sent[p] = 0;
    end
  end

  function automatic void seed(input int unsigned value);
    random_state = 64'hD1B54A32D192ED03 ^ (64'(value) << 24) ^ 64'h7A11;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'((random_state >> 11) % 64'(limit));
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s processors: %s", $realtime, test_name, what);
  endfunction

  function automatic int unsigned outstanding(input int p);
    return ring_count[p] + ((pp_cpl_valid[p] && !cpl_stray[p]) ? 1 : 0);
  endfunction

  function automatic int unsigned busy_count();
    int unsigned total;
    total = 0;
    for (int p = 0; p < processor_count; p++)
      total += outstanding(p);
    return total;
  endfunction

  // group settings over the four ports of each cluster in a mask
  function automatic void set_ready(input logic [7:0] clusters, input byte mode,
                                    input int unsigned percent, input int unsigned period);
    for (int p = 0; p < processor_count; p++) begin
      if (clusters[p / 4]) begin
        ready_mode[p] = mode;
        ready_percent[p] = percent;
        ready_period[p] = (period == 0) ? 1 : period;
      end
    end
  endfunction

  function automatic void set_latency(input logic [7:0] clusters, input int unsigned low,
                                      input int unsigned high);
    for (int p = 0; p < processor_count; p++) begin
      if (clusters[p / 4]) begin
        latency_min[p] = (low == 0) ? 1 : low;
        latency_max[p] = (high < low) ? low : high;
      end
    end
  endfunction

  // accept descriptors and completion handshakes
  always @(posedge core_clk) begin
    cycle++;
    for (int p = 0; p < PROCESSORS; p++) begin
      if (!core_rst_n) begin
        ring_read[p] = 0;
        ring_write[p] = 0;
        ring_count[p] = 0;
        cpl_taken[p] = 1'b1;
      end else begin
        if (pp_cpl_valid[p] && pp_cpl_ready[p])
          cpl_taken[p] = 1'b1;
        if (pp_desc_valid[p] && pp_desc_ready[p]) begin
          logic [63:0] descriptor;
          logic [7:0] hint;
          int unsigned latency;
          int unsigned in_flight;
          descriptor = pp_desc_data[64*p +: 64];
          hint = descriptor[44:37];
          if (hint == 8'd0)
            latency = latency_min[p] + random_below(latency_max[p] - latency_min[p] + 1);
          else if (hint == HOLD_HINT)
            latency = 1;
          else
            latency = hint;
          in_flight = ring_count[p] + ((pp_cpl_valid[p] && !cpl_stray[p] && !cpl_taken[p]) ? 1 : 0);
          if (in_flight >= TRACKING)
            fail($sformatf("port %0d presented a descriptor with %0d completions outstanding", p, in_flight));
          if (ring_count[p] < DEPTH) begin
            ring_data[p][ring_write[p]] = descriptor[47:0];
            ring_due[p][ring_write[p]] = cycle + 64'(latency);
            ring_held[p][ring_write[p]] = (hint == HOLD_HINT);
            ring_write[p] = (ring_write[p] + 1) % DEPTH;
            ring_count[p]++;
          end
          accepted[p]++;
        end
      end
    end
  end

  // completions leave in acceptance order; outputs change on the falling edge
  always @(negedge core_clk) begin
    for (int p = 0; p < PROCESSORS; p++) begin
      if (cpl_taken[p]) begin
        pp_cpl_valid[p] = 1'b0;
        cpl_stray[p] = 1'b0;
        cpl_taken[p] = 1'b0;
      end
      // a flooding port offers a completion with no work behind it in every cycle, also in reset
      if (flood[p] && !pp_cpl_valid[p]) begin
        pp_cpl_data[48*p +: 48] = {11'h7FF, 24'd0, 13'h1F0F};
        pp_cpl_valid[p] = 1'b1;
        cpl_stray[p] = 1'b1;
        strays_sent[p]++;
      end else if (core_rst_n && !pp_cpl_valid[p]) begin
        if (stray[p]) begin
          pp_cpl_data[48*p +: 48] = {11'h7FF, 24'd0, 13'h1F0F};
          pp_cpl_valid[p] = 1'b1;
          cpl_stray[p] = 1'b1;
          stray[p] = 1'b0;
          strays_sent[p]++;
        end else if (ring_count[p] > 0 && ring_due[p][ring_read[p]] <= cycle + 1
                     && !(ring_held[p][ring_read[p]] && hold)) begin
          pp_cpl_data[48*p +: 48] = ring_data[p][ring_read[p]];
          pp_cpl_valid[p] = 1'b1;
          ring_read[p] = (ring_read[p] + 1) % DEPTH;
          ring_count[p]--;
        end
      end
      case (ready_mode[p])
        ALWAYS: pp_desc_ready[p] = 1'b1;
        RANDOM: pp_desc_ready[p] = random_below(100) < ready_percent[p];
        ONE_IN: pp_desc_ready[p] = ((cycle + 1) % 64'(ready_period[p])) == 0;
        default: pp_desc_ready[p] = 1'b0;
      endcase
    end
  end

endmodule
