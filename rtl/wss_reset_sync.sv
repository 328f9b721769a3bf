module wss_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // no reset on these flops, the raw level itself shifts through
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  // scan modes take the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
