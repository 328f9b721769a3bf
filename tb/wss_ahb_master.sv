`timescale 1ns/1ps

module wss_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;
  localparam int DATA_LIMIT = 200;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // one transfer at a time is served by the process below
  bit request;
  bit request_write;
  bit request_now;
  logic [11:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  logic [31:0] reply_data;
  int reply_response;

  // wait states of another slave on the bus
  bit foreign_wait;
  bit in_data_phase;
  bit armed;
  int unsigned reset_age;
  int unsigned transfers;
  int unsigned errors;
  string test_name;

  assign ahb_hready = ahb_hreadyout && !foreign_wait;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    request = 1'b0;
    request_write = 1'b0;
    request_now = 1'b0;
    request_address = '0;
    request_size = 3'd2;
    request_wdata = '0;
    reply_data = '0;
    reply_response = OKAY;
    foreign_wait = 1'b0;
    in_data_phase = 1'b0;
    armed = 1'b0;
    reset_age = 0;
    transfers = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s ahb: %s", $realtime, test_name, what);
  endfunction

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "aborted by hresetn";
      default: return "no response";
    endcase
  endfunction

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // wait for the end of a data phase; the ERROR response takes two cycles
  task automatic data_phase(output logic [31:0] rdata, output int response);
    bit error_first;
    error_first = 1'b0;
    response = HUNG;
    rdata = '0;
    for (int n = 0; n < DATA_LIMIT; n++) begin
      @(posedge hclk);
      if (!hresetn) begin
        response = ABORTED;
        in_data_phase = 1'b0;
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        response = ahb_hresp ? ERROR : OKAY;
        if (ahb_hresp && !error_first)
          fail("ERROR response without its first cycle with HREADYOUT low");
        if (!ahb_hresp && error_first)
          fail("ERROR response withdrawn in its second cycle");
        in_data_phase = 1'b0;
        return;
      end
      if (error_first && !ahb_hresp)
        fail("HRESP fell while HREADYOUT stayed low after the first ERROR cycle");
      if (error_first && ahb_hresp)
        fail("ERROR response longer than two cycles");
      error_first = ahb_hresp;
    end
    fail($sformatf("data phase did not end within %0d cycles", DATA_LIMIT));
    in_data_phase = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_now = 1'b0;
    request = 1'b1;
    wait (!request);
    rdata = reply_data;
    response = reply_response;
  endtask

  // the address phase starts at once, in the low half of the current cycle
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_now = 1'b1;
    request = 1'b1;
    wait (!request);
    rdata = reply_data;
    response = reply_response;
  endtask

  initial begin
    forever begin
      wait (request);
      if (!request_now)
        @(negedge hclk);
      serve(request_write, request_address, request_size, request_wdata, reply_data, reply_response);
      request = 1'b0;
    end
  end

  task automatic serve(input bit write, input logic [11:0] address, input logic [2:0] size,
                       input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    response = ABORTED;
    rdata = '0;
    if (!hresetn)
      return;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    for (int n = 0; ; n++) begin
      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        idle_bus();
        return;
      end
      if (ahb_hready)
        break;
      if (n > DATA_LIMIT) begin
        fail("address phase not taken");
        response = HUNG;
        @(negedge hclk);
        idle_bus();
        return;
      end
    end
    in_data_phase = 1'b1;
    transfers++;
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = wdata;
    if (!hresetn) begin
      in_data_phase = 1'b0;
      return;
    end
    data_phase(rdata, response);
  endtask

  // two transfers with the second address phase during the first data phase
  task automatic pipelined(input bit write0, input logic [11:0] address0, input logic [31:0] wdata0,
                           input bit write1, input logic [11:0] address1, input logic [31:0] wdata1,
                           output logic [31:0] rdata0, output int response0,
                           output logic [31:0] rdata1, output int response1);
    response0 = HUNG;
    response1 = HUNG;
    rdata0 = '0;
    rdata1 = '0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address0;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write0;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (!ahb_hready);
    in_data_phase = 1'b1;
    transfers++;
    @(negedge hclk);
    ahb_hwdata = wdata0;
    ahb_haddr = address1;
    ahb_hwrite = write1;
    data_phase(rdata0, response0);
    in_data_phase = 1'b1;
    transfers++;
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = wdata1;
    data_phase(rdata1, response1);
  endtask

  // the address phase is offered while another slave holds HREADY low
  task automatic behind_wait(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input int unsigned wait_cycles, output logic [31:0] rdata, output int response);
    @(negedge hclk);
    foreign_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    repeat (wait_cycles) @(negedge hclk);
    foreign_wait = 1'b0;
    do @(posedge hclk); while (!ahb_hready);
    in_data_phase = 1'b1;
    transfers++;
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = wdata;
    data_phase(rdata, response);
  endtask

  // a bus cycle that must not reach the slave
  task automatic unselected(input logic [1:0] trans, input bit select, input logic [11:0] address,
                            input logic [31:0] wdata);
    @(negedge hclk);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = wdata;
    repeat (2) @(posedge hclk);
    if (!ahb_hreadyout)
      fail($sformatf("HREADYOUT fell after a cycle with HSEL %0d and HTRANS %0d", select, trans));
  endtask

  // an idle slave keeps HREADYOUT high, also in reset
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_age++;
      if (reset_age >= 4)
        armed = 1'b1;
      in_data_phase = 1'b0;
    end else begin
      reset_age = 0;
    end
    if (armed && !in_data_phase && (hresetn || reset_age >= 4) && !ahb_hreadyout)
      fail("HREADYOUT low with no transfer in its data phase");
  end

endmodule
