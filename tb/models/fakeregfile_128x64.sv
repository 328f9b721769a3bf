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

  // with +sram_defect, bit 20 of address 127 reads 1 in every instance, so that memory BIST
  // finds a failing cell; no traffic of the run that plants it reaches a queue's last
  // address, and the flow-order tables leave bit 20 unused
  initial defect = $test$plusargs("sram_defect");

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
