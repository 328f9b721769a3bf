module wss_sram_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_rd_en;
  logic        macro_wr_en;
  logic [6:0]  macro_rd_addr;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_wr_mask;
  logic        mismatch;

  // port select
  assign macro_rd_en   = bist_active ? bist_rd_en : rd_en;
  assign macro_wr_en   = bist_active ? bist_wr_en : wr_en;
  assign macro_rd_addr = bist_active ? bist_addr : rd_addr;
  assign macro_wr_addr = bist_active ? bist_addr : wr_addr;
  assign macro_wr_data = bist_active ? {64{bist_data}} : wr_data;
  assign macro_wr_mask = bist_active ? {64{1'b1}} : wr_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_rd_en),
    .wen_in    (macro_wr_en),
    .raddr_in  (macro_rd_addr),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  (macro_wr_mask),
    .rdata_out (rd_data)
  );

  // compare and sticky fail
  assign mismatch = bist_compare && (rd_data != {64{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
