module wss_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [1:0]       count;
  logic [2:0]       count_bound;
  logic             push;

  assign push      = in_valid & in_ready;
  assign count     = write_ptr - read_ptr;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_ptr[0]];

  // ready is a register, so assume a beat in every cycle in which it is high
  assign count_bound = {1'b0, count} + {2'b00, in_ready} - {2'b00, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (out_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      in_ready <= enable & (count_bound <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~write_ptr[0]) begin
      entry[0] <= in_data;
    end
    if (push & write_ptr[0]) begin
      entry[1] <= in_data;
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
      assert (!out_pop || out_valid);
      assert (count <= 2'd2);
    end
  end

endmodule
