module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  bit          defect;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // number of this SRAM in BIST_STATUS (6c + k), read from the instance path. A netlist
  // flattens the partition's names and may prefix them (u_u_issue.u_table_d), so only the
  // cluster index and the SRAM's own name are looked for.
  function automatic int sram_number(input string path);
    int cluster_at;
    int queue_at;
    int sram;
    cluster_at = find(path, "cluster_");
    queue_at = find(path, "g_queue[");
    if (queue_at >= 0)
      sram = path[queue_at + 8] - "0";
    else if (find(path, "u_table_d") >= 0)
      sram = 4;
    else if (find(path, "u_table_r") >= 0)
      sram = 5;
    else
      sram = -1;
    if (cluster_at < 0 || sram < 0 || sram > 5)
      return -1;
    return 6 * (path[cluster_at + 8] - "0") + sram;
  endfunction

  // With +sram_defect, bit 20 of address 127 reads 1 in every instance, so that memory BIST
  // finds a failing cell, and +sram_defect=N plants it in SRAM N alone. The flow-order tables
  // leave bit 20 unused, but a queue that wraps carries it in a payload, so a run whose traffic
  // reaches a queue's last address plants it in a table only.
  initial begin
    int chosen;
    int number;
    number = sram_number($sformatf("%m"));
    if ($value$plusargs("sram_defect=%d", chosen)) begin
      defect = number == chosen;
      if (number < 0)
        $error("no SRAM number in the instance path, so +sram_defect=%0d cannot be placed", chosen);
    end else begin
      defect = $test$plusargs("sram_defect");
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | ((defect && raddr_in == 7'd127) ? 64'h0000_0000_0010_0000 : 64'h0);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
