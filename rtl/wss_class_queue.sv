module wss_class_queue
  import wss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wr_valid,
  input  logic [DESC_W-1:0]    wr_data,

  input  logic                 pop,
  input  logic                 commit,
  input  logic                 rewind,
  output logic                 head_valid,
  output logic                 head_pending,
  output logic [BUCKET_W-1:0]  head_next_bucket,
  output logic [DESC_W-1:0]    head_data,
  output logic [QUEUE_PTR_W:0] count,

  input  logic                 bist_active,
  input  logic                 bist_rd_en,
  input  logic                 bist_wr_en,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  // pointers carry a wrap bit
  logic [QUEUE_PTR_W:0] write_ptr;
  logic [QUEUE_PTR_W:0] commit_ptr;
  logic [QUEUE_PTR_W:0] read_ptr;
  logic [QUEUE_PTR_W:0] unread;

  // head register and the sram output register behind it
  logic              head_loaded;
  logic [DESC_W-1:0] head_reg;
  logic              out_loaded;
  logic [DESC_W-1:0] rd_data;

  logic out_taken;
  logic head_load;
  logic rd_en;
  logic head_loaded_next;
  logic out_loaded_next;

  assign unread     = write_ptr - read_ptr;
  assign head_valid = head_loaded;

  // Picks take only the head register, never the sram output, so that the issue pipeline can
  // look up the head's flow one cycle ahead, from the bucket that the register loads next.
  assign head_pending = !head_loaded && (out_loaded || unread != '0);
  assign head_data    = head_reg;

  assign out_taken = out_loaded && (pop || !head_loaded);
  assign head_load = out_taken;
  assign rd_en     = unread != '0 && (!out_loaded || out_taken);

  assign head_loaded_next = !rewind && (out_loaded || (head_loaded && !pop));
  assign out_loaded_next  = !rewind && (rd_en || (out_loaded && !out_taken));
  assign head_next_bucket = head_load ? rd_data[HOME_W +: BUCKET_W] : head_reg[HOME_W +: BUCKET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      commit_ptr  <= '0;
      read_ptr    <= '0;
      count       <= '0;
      head_loaded <= 1'b0;
      out_loaded  <= 1'b0;
    end else begin
      if (wr_valid)
        write_ptr <= write_ptr + 1'b1;
      if (commit)
        commit_ptr <= commit_ptr + 1'b1;
      count <= count + {{QUEUE_PTR_W{1'b0}}, wr_valid} - {{QUEUE_PTR_W{1'b0}}, commit};

      // a refusal restarts the prefetch at the refused entry
      if (rewind)
        read_ptr <= commit_ptr;
      else
        read_ptr <= read_ptr + {{QUEUE_PTR_W{1'b0}}, rd_en};
      head_loaded <= head_loaded_next;
      out_loaded  <= out_loaded_next;
    end
  end

  always_ff @(posedge clk)
    if (head_load)
      head_reg <= rd_data;

  wss_sram_128x64 u_sram (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (read_ptr[QUEUE_PTR_W-1:0]),
    .rd_data      (rd_data),
    .wr_en        (wr_valid),
    .wr_addr      (write_ptr[QUEUE_PTR_W-1:0]),
    .wr_data      (wr_data),
    .wr_mask      ({DESC_W{1'b1}}),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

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

  // invariants
  always_ff @(posedge clk)
    if (rst_n && reset_seen) begin
      assert (!pop || head_valid);
      assert (!(commit && rewind));
      assert (!wr_valid || count != (QUEUE_PTR_W+1)'(QUEUE_DEPTH));
      assert (count == write_ptr - commit_ptr);
      assert (read_ptr - commit_ptr <= count);
    end

endmodule
