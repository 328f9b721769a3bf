module wss_bist_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       done,
  output logic       active,
  output logic       rd_en,
  output logic       wr_en,
  output logic [6:0] addr,
  output logic       data,
  output logic       compare,
  output logic       expect_bit,
  output logic       clear
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic       armed;
  logic [2:0] element;
  logic       second_op;
  logic [6:0] address;
  logic [1:0] flush_count;

  // march c- elements
  //   0: up   w0
  //   1: up   r0 w1
  //   2: up   r1 w0
  //   3: down r0 w1
  //   4: down r1 w0
  //   5: up   r0
  logic single_op;
  logic descending;
  logic read_op;
  logic op_bit;
  logic last_address;
  logic last_op;

  assign single_op    = (element == 3'd0) || (element == 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_op      = (element != 3'd0) && !second_op;
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign last_op      = single_op || second_op;

  // read value expected, or value written
  always_comb begin
    case (element)
      3'd0:    op_bit = 1'b0;
      3'd1:    op_bit = second_op;
      3'd2:    op_bit = !second_op;
      3'd3:    op_bit = second_op;
      3'd4:    op_bit = !second_op;
      default: op_bit = 1'b0;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      armed       <= 1'b0;
      element     <= 3'd0;
      second_op   <= 1'b0;
      address     <= 7'd0;
      flush_count <= 2'd0;
    end else begin
      // a start that is already high after reset is ignored until it has been low
      if (!start) begin
        armed <= 1'b1;
      end

      case (phase)
        IDLE: begin
          element     <= 3'd0;
          second_op   <= 1'b0;
          address     <= 7'd0;
          flush_count <= 2'd0;
          if (start && armed) begin
            phase <= RUN;
          end
        end

        RUN: begin
          if (!start) begin
            phase <= IDLE;
          end else if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end else if (element == 3'd5) begin
              phase <= FLUSH;
            end else begin
              element <= element + 3'd1;
              // elements 3 and 4 run downwards
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            end
          end
        end

        // last read reaches the sticky flags
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (!start) begin
            phase <= IDLE;
          end else if (flush_count == 2'd3) begin
            phase <= FINISHED;
          end
        end

        FINISHED: begin
          if (!start) begin
            phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // output registers
  logic expect_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done        <= 1'b0;
      active      <= 1'b0;
      rd_en       <= 1'b0;
      wr_en       <= 1'b0;
      addr        <= 7'd0;
      data        <= 1'b0;
      expect_next <= 1'b0;
      compare     <= 1'b0;
      expect_bit  <= 1'b0;
      clear       <= 1'b1;
    end else begin
      done        <= (phase == FINISHED) && start;
      active      <= (phase == RUN) || (phase == FLUSH);
      rd_en       <= (phase == RUN) && read_op;
      wr_en       <= (phase == RUN) && !read_op;
      addr        <= address;
      data        <= op_bit;
      expect_next <= op_bit;
      compare     <= rd_en;
      expect_bit  <= expect_next;
      clear       <= (phase == IDLE);
    end
  end

endmodule
