module wss_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  input  logic        core_rst_n,
  input  logic        bist_ack,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [47:0] bist_fail
);

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1057E001;

  // tap states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [49:0] dr_shift;

  // core side into tck
  logic        core_rst_sync_n;
  logic        ack_sync;
  logic        running_sync;
  logic        done_sync;
  logic        done_hold;
  logic [47:0] fail_hold;
  logic        status_done;
  logic [47:0] status_fail;

  wss_sync #(.STAGES(2), .WIDTH(4)) u_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({core_rst_n, bist_ack, bist_running, bist_done}),
    .q     ({core_rst_sync_n, ack_sync, running_sync, done_sync})
  );

  // the flags are taken at the edge at which the synchronized done rises, and done is reported
  // only while the next sample shows it still high, because only then was the core side's done
  // high at that edge, with its flags settled
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_hold <= 1'b0;
      fail_hold <= '0;
    end else begin
      done_hold <= done_sync && bist_req;
      if (!done_sync) begin
        fail_hold <= bist_fail;
      end
    end
  end

  assign status_done = done_sync && done_hold;
  assign status_fail = status_done ? fail_hold : '0;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift path, its length set by the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {18'd0, IDCODE_VALUE};
        IR_BIST_CTRL:   dr_shift <= {49'd0, bist_req};
        IR_BIST_STATUS: dr_shift <= {status_fail, running_sync, status_done};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {18'd0, tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[49:1]};
        default:        dr_shift <= {49'd0, tdi};
      endcase
    end
  end

  // bist request
  // a new request waits until the core has dropped the acknowledge of the last one
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || !core_rst_sync_n) begin
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_req <= dr_shift[0] && (bist_req || !ack_sync);
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
