`timescale 1ns/1ps

module wss_classifier (
  input  logic        core_clk,
  output logic [63:0] cls_desc_data,
  output logic        cls_desc_valid,
  input  logic        cls_desc_ready
);

  // payload layout: [63:45] check, [44:37] latency hint, [36:13] descriptor id
  localparam int ID_LIMIT = 1 << 18;

  logic [63:0] pending [$];
  int unsigned next_id;
  int unsigned sent;
  int unsigned gap_percent;
  bit paused;
  bit taken;
  longint unsigned random_state;
  int unsigned errors;

  initial begin
    cls_desc_data = '0;
    cls_desc_valid = 1'b0;
    pending.delete();
    next_id = 1;
    sent = 0;
    gap_percent = 0;
    paused = 1'b0;
    taken = 1'b0;
    random_state = 64'h5DEECE66D1234567;
    errors = 0;
  end

  // ids start from a base of the seed, so that the high id bits of the payload, which the
  // completion data carries, are set in some runs; every run stays below 65,536 descriptors
  function automatic void seed(input int unsigned value);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(value) << 20) ^ 64'h0C1A55;
    if (random_state == 0)
      random_state = 1;
    next_id = ((value * 32'h6B43) & 32'h2FFFF) | 32'h1;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'((random_state >> 11) % 64'(limit));
  endfunction

  function automatic logic [1:0] class_of(input logic [10:0] hash);
    return hash[4:3];
  endfunction

  function automatic logic [63:0] make(input logic [10:0] hash, input logic [7:0] hint,
                                       input int unsigned id);
    logic [23:0] id_bits;
    id_bits = id[23:0];
    return {~id_bits[18:0], hint, id_bits, class_of(hash), hash};
  endfunction

  // queue one descriptor and return its id
  function automatic int unsigned push(input logic [10:0] hash, input logic [7:0] hint);
    int unsigned id;
    id = next_id;
    if (id >= ID_LIMIT) begin
      $display("ERROR %0.3f ns classifier: descriptor id space exhausted", $realtime);
      errors++;
      return 0;
    end
    next_id++;
    pending.push_back(make(hash, hint, id));
    return id;
  endfunction

  function automatic int unsigned depth();
    return pending.size() + (cls_desc_valid ? 1 : 0);
  endfunction

  always @(posedge core_clk) begin
    if (cls_desc_valid && cls_desc_ready) begin
      taken = 1'b1;
      sent++;
    end
  end

  // outputs change on the falling edge, away from the sampling edge
  always @(negedge core_clk) begin
    if (taken) begin
      cls_desc_valid = 1'b0;
      taken = 1'b0;
    end
    if (!cls_desc_valid && !paused && pending.size() > 0) begin
      if (gap_percent == 0 || random_below(100) >= gap_percent) begin
        cls_desc_data = pending.pop_front();
        cls_desc_valid = 1'b1;
      end
    end
  end

endmodule
