module wss_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // kept on during reset so that synchronous reset reaches the gated flops
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
