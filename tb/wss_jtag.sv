`timescale 1ns/1ps

module wss_jtag (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // one command at a time is served by the process below
  localparam int TO_IDLE = 0;
  localparam int IDLE = 1;
  localparam int SHIFT_INSTRUCTION = 2;
  localparam int SHIFT_DATA = 3;
  localparam int ENTER_SHIFT = 4;
  localparam int STEP = 5;
  bit request;
  int request_kind;
  int unsigned request_length;
  logic [63:0] request_value;
  logic [63:0] reply_value;

  // expected TAP state, followed from the pins
  logic [3:0] state;
  bit armed;
  bit driven;
  int unsigned errors;
  string test_name;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    request = 1'b0;
    request_kind = IDLE;
    request_length = 0;
    request_value = '0;
    reply_value = '0;
    armed = 1'b0;
    driven = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s jtag: %s", $realtime, test_name, what);
  endfunction

  function automatic logic [3:0] next_state(input logic [3:0] current, input logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is driven only in the shift states, from the first falling edge after a reset
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      driven <= 1'b0;
    else
      driven <= 1'b1;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      armed <= 1'b1;
    end else begin
      if (armed && driven && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-IR and Shift-DR", tdo));
      state <= next_state(state, tms);
    end
  end

  task automatic command(input int kind, input int unsigned length, input logic [63:0] value,
                         output logic [63:0] captured);
    request_kind = kind;
    request_length = length;
    request_value = value;
    request = 1'b1;
    wait (!request);
    captured = reply_value;
  endtask

  task automatic step(input bit select, input bit data, output bit sampled);
    logic [63:0] captured;
    command(STEP, 0, {62'd0, data, select}, captured);
    sampled = captured[0];
  endtask

  task automatic to_idle();
    logic [63:0] unused;
    command(TO_IDLE, 0, '0, unused);
  endtask

  task automatic idle(input int unsigned count);
    logic [63:0] unused;
    command(IDLE, count, '0, unused);
  endtask

  // both shifts start and end in Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [63:0] out;
    command(SHIFT_INSTRUCTION, 4, 64'(value), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int unsigned length, input logic [63:0] value, output logic [63:0] captured);
    command(SHIFT_DATA, length, value, captured);
  endtask

  // stop in Shift-DR, for a reset that arrives in the middle of a shift
  task automatic enter_shift_dr(input int unsigned bits);
    logic [63:0] unused;
    command(ENTER_SHIFT, bits, '0, unused);
  endtask

  task automatic pins(input bit select, input bit data, output bit sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  initial begin
    forever begin
      bit sampled;
      wait (request);
      reply_value = '0;
      case (request_kind)
        STEP: begin
          pins(request_value[0], request_value[1], sampled);
          reply_value[0] = sampled;
        end
        TO_IDLE: begin
          for (int i = 0; i < 6; i++)
            pins(i < 5, 1'b0, sampled);
        end
        IDLE: begin
          for (int unsigned i = 0; i < request_length; i++)
            pins(1'b0, 1'b0, sampled);
        end
        ENTER_SHIFT: begin
          for (int unsigned i = 0; i < request_length + 3; i++)
            pins(i == 0, i >= 3, sampled);
        end
        default: begin
          // Select-DR, Select-IR for an instruction, Capture, then the shift, Update and Run-Test/Idle
          int unsigned lead;
          lead = (request_kind == SHIFT_INSTRUCTION) ? 4 : 3;
          for (int unsigned i = 0; i < lead; i++)
            pins(i < lead - 2, 1'b0, sampled);
          for (int unsigned i = 0; i < request_length; i++) begin
            pins(i == request_length - 1, request_value[i], sampled);
            reply_value[i] = sampled;
          end
          pins(1'b1, 1'b0, sampled);
          pins(1'b0, 1'b0, sampled);
        end
      endcase
      request = 1'b0;
    end
  end

endmodule
