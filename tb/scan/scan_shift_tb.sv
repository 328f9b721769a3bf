module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CHECKED = 256;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                inversions [CHAINS];
  int                errors [CHAINS];
  int                longest;
  string             file;

  // the top shifts its fabric chain on the same edges and holds the TAP in reset
  `SCAN_DUT dut (
    .core_clk  (clk),
`ifdef SCAN_HCLK
    .hclk      (clk),
    .tck       (1'b0),
    .trst_n    (1'b0),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // stimulus bit of a chain at a shift cycle, the same for drive and check
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    return value[17];
  endfunction

  // shift at 10 ns; scan_in changes and scan_out is sampled at the falling edge
  always #5 clk = ~clk;

  initial begin
    logic [31:0] words [2*CHAINS];
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no +chains=FILE with the chain lengths and inversions");
    end
    $readmemh(file, words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(words[2*c]);
      inversions[c] = int'(words[2*c+1]);
      errors[c] = 0;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + CHECKED) begin
          if (scan_out[c] !== (pattern(c, cycle - length[c]) ^ inversions[c][0])) begin
            errors[c]++;
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d length %0d inversions %0d: %s (%0d of %0d bits wrong)", c, length[c],
                 inversions[c], errors[c] ? "FAIL" : "PASS", errors[c], CHECKED);
        if (errors[c]) begin
          failed++;
        end
      end
      $display("%0d passed, %0d failed", CHAINS - failed, failed);
      if (failed) begin
        $display("SCAN SHIFT FAIL");
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
