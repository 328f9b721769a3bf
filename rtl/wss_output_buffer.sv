module wss_output_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1,
  localparam int PTR_W = $clog2(DEPTH) + 1,
  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int OCC_W = $clog2(DEPTH + 2)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [OCC_W-1:0] occupancy,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   buffered;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               empty;
  logic               load;
  logic               buffer_write;

  assign buffered    = write_ptr - read_ptr;
  assign empty       = write_ptr == read_ptr;
  assign write_index = INDEX_W'(write_ptr % DEPTH);
  assign read_index  = INDEX_W'(read_ptr % DEPTH);
  assign occupancy   = OCC_W'(buffered) + OCC_W'(out_valid);

  // out_ready reaches only load enables
  assign load         = ~out_valid | out_ready;
  assign buffer_write = in_valid & ~(load & empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (load) begin
        out_valid <= ~empty | in_valid;
      end
      if (buffer_write) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (load & ~empty) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= empty ? in_data : entry[read_index];
    end
    if (buffer_write) begin
      entry[write_index] <= in_data;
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
      assert (!buffer_write || buffered < PTR_W'(DEPTH) || (load & ~empty));
    end
  end

endmodule
