module wss_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        bist_req,
  output logic        cluster_bist_start,
  input  logic [7:0]  cluster_bist_done,
  input  logic [47:0] cluster_bist_fail,
  output logic        bist_ack,
  output logic        bist_running,
  output logic        bist_done,
  output logic [47:0] bist_fail,
  output logic [7:0]  bist_failed_cluster
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISHED
  } phase_t;

  phase_t phase;
  logic   req_sync;
  logic   trst_sync_n;
  logic   armed;
  logic   all_done;

  // these synchronizers have no reset, so the first sample after reset is a real one
  wss_sync #(.STAGES(2), .WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({bist_req, trst_n}),
    .q     ({req_sync, trst_sync_n})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= &cluster_bist_done;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      armed <= 1'b0;
    end else begin
      // a request must be seen low after reset before it can start a run
      if (!req_sync && trst_sync_n) begin
        armed <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (req_sync && armed && trst_sync_n) begin
            phase <= RUN;
            armed <= 1'b0;
          end
        end

        RUN: begin
          if (!req_sync || !trst_sync_n) begin
            phase <= IDLE;
          end else if (all_done) begin
            phase <= FINISHED;
          end
        end

        FINISHED: begin
          if (!req_sync || !trst_sync_n) begin
            phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // the fail flags are loaded a cycle before done rises and cleared a cycle after it falls, in
  // reset too, so that they never change while the tck side can still sample done high
  always_ff @(posedge clk) begin
    if (rst_n && phase == RUN && req_sync && trst_sync_n && all_done) begin
      bist_fail <= cluster_bist_fail;
    end else if (phase != FINISHED && !bist_done) begin
      bist_fail <= '0;
    end
  end

  // outputs that cross into tck come straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_bist_start  <= 1'b0;
      bist_running        <= 1'b0;
      bist_done           <= 1'b0;
      bist_ack            <= 1'b0;
      bist_failed_cluster <= '0;
    end else begin
      cluster_bist_start <= (phase != IDLE);
      bist_running       <= (phase == RUN);
      bist_done          <= (phase == FINISHED);
      bist_ack           <= (phase == FINISHED);
      for (int c = 0; c < 8; c++) begin
        bist_failed_cluster[c] <= |bist_fail[6*c +: 6];
      end
    end
  end

endmodule
