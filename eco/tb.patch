--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -4,9 +4,9 @@
 +test=refuse +seed=3
 +test=align +seed=4
 +test=backpressure +seed=5
-+test=registers +seed=6
++test=registers +seed=6 +sram_defect=5
 +test=bist +seed=7 +sram_defect
-+test=reset_core +seed=8
-+test=reset_fabric +seed=9
-+test=reset_tap +seed=10 +sram_defect=34
-+test=directed +seed=11
++test=reset_core +seed=8 +sram_defect=31
++test=reset_fabric +seed=9 +sram_defect=32
++test=reset_tap +seed=10 +sram_defect=47
++test=directed +seed=11 +sram_defect=0
--- a/tb/wss_tb.sv
+++ b/tb/wss_tb.sv
@@ -14,7 +14,9 @@
   localparam logic [11:0] REG_COUNTER_SELECT = 12'h014;
   localparam logic [11:0] REG_COUNTER_VALUE = 12'h018;
   localparam logic [11:0] REG_BIST_FAIL = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h57535301;
+  localparam logic [11:0] REG_BIST_SRAM_FAIL_LOW = 12'h020;
+  localparam logic [11:0] REG_BIST_SRAM_FAIL_HIGH = 12'h024;
+  localparam logic [31:0] ID_VALUE = 32'h57535302;
 
   // status counters
   localparam int PRESENTED = 0;
@@ -1573,6 +1575,7 @@
     drain(20000);
     print_steal_counters();
     audit_counters();
+    sram_fail_run(WITHDRAW, "backpressure");
   endtask
 
   // registers: AHB register map and responses
@@ -1593,6 +1596,8 @@
     reg_expect(REG_STEAL_HIGH, 32'h10, what);
     reg_expect(REG_COUNTER_SELECT, 32'h0, what);
     reg_expect(REG_BIST_FAIL, 32'h0, what);
+    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, what);
+    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, what);
   endtask
 
   task automatic test_registers();
@@ -1645,10 +1650,14 @@
     reg_write(REG_STATUS, 32'h0);
     reg_write(REG_COUNTER_VALUE, 32'h1234_5678);
     reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
+    reg_write(REG_BIST_SRAM_FAIL_LOW, 32'hFFFF_FFFF);
+    reg_write(REG_BIST_SRAM_FAIL_HIGH, 32'hFFFF_FFFF);
     reg_expect(REG_ID, ID_VALUE, "read-only");
     reg_expect(REG_STATUS, 32'h0000_00FF, "read-only");
     reg_expect(REG_COUNTER_VALUE, 32'h0, "read-only");
     reg_expect(REG_BIST_FAIL, 32'h0, "read-only");
+    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, "read-only");
+    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, "read-only");
 
     // size and alignment
     for (int size = 0; size < 8; size++) begin
@@ -1661,12 +1670,14 @@
       expect_error(1'b0, REG_ID + 12'(offset), 3'd2, "unaligned");
       expect_error(1'b1, REG_STEAL_LOW + 12'(offset), 3'd2, "unaligned");
       expect_error(1'b1, 12'hFFC + 12'(offset), 3'd2, "unaligned");
+      expect_error(1'b0, REG_BIST_SRAM_FAIL_LOW + 12'(offset), 3'd2, "unaligned");
+      expect_error(1'b1, REG_BIST_SRAM_FAIL_HIGH + 12'(offset), 3'd2, "unaligned");
     end
     check_defaults("after ERROR responses");
 
     // addresses outside the map
-    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h104, 12'h108, 12'h204,
-                 12'h404, 12'h7FC, 12'h800, 12'h804, 12'hC10, 12'hFFC};
+    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h104, 12'h108,
+                 12'h204, 12'h404, 12'h7FC, 12'h800, 12'h804, 12'hC10, 12'hFFC};
     foreach (unmapped[i]) begin
       reg_expect(unmapped[i], 32'h0, "unmapped");
       reg_write(unmapped[i], 32'hFFFF_FFFF);
@@ -1723,6 +1734,7 @@
       fail($sformatf("counter 0 of cluster 5 went from %0d to %0d during traffic", earlier, data));
     drain(4000);
     audit_counters();
+    sram_fail_run(WITHDRAW, "registers");
 
     // every transfer during a core reset and its sweep gets ERROR
     reg_write(REG_STEAL_LOW, 32'h6);
@@ -1821,6 +1833,7 @@
     if (data[10:8] != {|planted, 2'b10})
       fail($sformatf("%s: STATUS after BIST is %08h", what, data));
     reg_expect(REG_BIST_FAIL, 32'(planted_clusters), what);
+    sram_fail_expect(planted, what);
 
     // the request must fall before the next run; done clears then
     bist_request(1'b0, previous);
@@ -1836,6 +1849,182 @@
     if (status[49:2] != '0)
       fail($sformatf("%s: BIST_STATUS keeps fail flags %012h after the request fell", what, status[49:2]));
     reg_expect(REG_BIST_FAIL, 32'h0, $sformatf("%s, after the request fell", what));
+    reg_expect(REG_BIST_SRAM_FAIL_LOW, 32'h0, $sformatf("%s, after the request fell", what));
+    reg_expect(REG_BIST_SRAM_FAIL_HIGH, 32'h0, $sformatf("%s, after the request fell", what));
+  endtask
+
+  // BIST_SRAM_FAIL_LOW and BIST_SRAM_FAIL_HIGH
+
+  localparam int WITHDRAW = 0;
+  localparam int STRADDLE = 1;
+  localparam int LOGIC_RESET = 2;
+  localparam int TAP_RESET = 3;
+  localparam int CORE_RESET = 4;
+  localparam int BIST_POLLS = 200;
+
+  // STATUS, both halves and STATUS again, the order that software follows
+  task automatic sram_fail_read(output logic [31:0] first, output logic [47:0] result, output logic [31:0] last);
+    logic [31:0] low;
+    logic [31:0] high;
+    reg_read(REG_STATUS, first);
+    reg_read(REG_BIST_SRAM_FAIL_LOW, low);
+    reg_read(REG_BIST_SRAM_FAIL_HIGH, high);
+    reg_read(REG_STATUS, last);
+    if (high[31:16] != 16'h0)
+      fail($sformatf("BIST_SRAM_FAIL_HIGH reads %08h, bits 31 to 16 set", high));
+    result = {high[15:0], low};
+  endtask
+
+  // a finished run: the result while done reads 1, and writes to both halves ignored
+  task automatic sram_fail_expect(input logic [47:0] expected, input string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [47:0] result;
+    sram_fail_read(first, result, last);
+    note($sformatf("%s: BIST_SRAM_FAIL_HIGH and _LOW read %04h %08h", what, result[47:32], result[31:0]));
+    if (!first[9] || !last[9])
+      fail($sformatf("%s: STATUS %08h and %08h around the result, done expected", what, first, last));
+    else if (result != expected)
+      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h, expected %012h", what, result, expected));
+    reg_write(REG_BIST_SRAM_FAIL_LOW, ~expected[31:0]);
+    reg_write(REG_BIST_SRAM_FAIL_HIGH, 32'(~expected[47:32]));
+    sram_fail_read(first, result, last);
+    if (!first[9] || !last[9] || result != expected)
+      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h after writes to it, STATUS %08h and %08h",
+                     what, result, first, last));
+  endtask
+
+  // both halves zero, with BIST idle
+  task automatic sram_fail_clear_check(input string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [47:0] result;
+    sram_fail_read(first, result, last);
+    if (first[10:8] != 3'b000 || last[10:8] != 3'b000)
+      fail($sformatf("%s: STATUS %08h and %08h, BIST idle expected", what, first, last));
+    if (result != '0)
+      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h", what, result));
+  endtask
+
+  // a run to its end; the halves are read once well into the run, when the clusters already
+  // hold their fail flags
+  task automatic sram_fail_finish(input string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [47:0] result;
+    bit previous;
+    u_jtag.to_idle();
+    bist_request(1'b1, previous);
+    cycles(900);
+    sram_fail_read(first, result, last);
+    if (!first[8] || !last[8])
+      fail($sformatf("%s: STATUS %08h and %08h 900 cycles into BIST, running expected", what, first, last));
+    if (result != '0)
+      fail($sformatf("%s: BIST_SRAM_FAIL reads %012h during a run", what, result));
+    for (int n = 0; n < BIST_POLLS && !last[9]; n++)
+      reg_read(REG_STATUS, last);
+    if (!last[9])
+      fail($sformatf("%s: BIST not done after %0d STATUS reads", what, BIST_POLLS));
+    sram_fail_expect(planted, what);
+
+    // each address bit above the two halves' own ones
+    for (int k = 3; k < 12; k++) begin
+      if (k != 5) begin
+        reg_expect(REG_BIST_SRAM_FAIL_LOW ^ 12'(1 << k), 32'h0, $sformatf("%s, beside BIST_SRAM_FAIL_LOW", what));
+        reg_expect(REG_BIST_SRAM_FAIL_HIGH ^ 12'(1 << k), 32'h0, $sformatf("%s, beside BIST_SRAM_FAIL_HIGH", what));
+      end
+    end
+  endtask
+
+  // the first access after a reset that ends in the low half of an hclk cycle
+  task automatic sram_fail_first_access(input string what);
+    logic [31:0] data;
+    int response;
+    u_ahb.transfer_now(1'b0, REG_BIST_SRAM_FAIL_LOW, 3'd2, 32'd0, data, response);
+    if (response != OKAY || data != 32'h0)
+      fail($sformatf("%s: first read of BIST_SRAM_FAIL_LOW got %s with %08h", what, u_ahb.response_name(response),
+                     data));
+    u_ahb.transfer(1'b0, REG_BIST_SRAM_FAIL_HIGH, 3'd2, 32'd0, data, response);
+    if (response != OKAY || data != 32'h0)
+      fail($sformatf("%s: first read of BIST_SRAM_FAIL_HIGH got %s with %08h", what, u_ahb.response_name(response),
+                     data));
+  endtask
+
+  // the request falls in Update-DR, between the first STATUS read and the low half
+  task automatic sram_fail_straddle(input string what);
+    logic [3:0] captured;
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] low;
+    logic [31:0] high;
+    bit sampled;
+    u_jtag.shift_ir(IR_BIST_CTRL, captured);
+    u_jtag.step(1'b1, 1'b0, sampled);
+    u_jtag.step(1'b0, 1'b0, sampled);
+    u_jtag.step(1'b0, 1'b0, sampled);
+    u_jtag.step(1'b1, 1'b0, sampled);
+    reg_read(REG_STATUS, first);
+    u_jtag.step(1'b1, 1'b0, sampled);
+    u_jtag.step(1'b0, 1'b0, sampled);
+    reg_read(REG_BIST_SRAM_FAIL_LOW, low);
+    reg_read(REG_BIST_SRAM_FAIL_HIGH, high);
+    reg_read(REG_STATUS, last);
+    if (!first[9])
+      fail($sformatf("%s: STATUS %08h before the request fell, done expected", what, first));
+    else if ({high[15:0], low} == planted)
+      fail($sformatf("%s: the halves still read %04h%08h after the request fell", what, high[15:0], low));
+    else if (last[9])
+      fail($sformatf("%s: halves %04h%08h read with done high on both sides", what, high[15:0], low));
+  endtask
+
+  task automatic sram_fail_clear(input int clearing, input string what);
+    case (clearing)
+      WITHDRAW: begin
+        logic [31:0] data;
+        bit previous;
+        bist_request(1'b0, previous);
+        data = 32'h200;
+        for (int n = 0; n < 20 && data[9]; n++)
+          reg_read(REG_STATUS, data);
+        sram_fail_clear_check($sformatf("%s, request withdrawn", what));
+      end
+      STRADDLE: begin
+        sram_fail_straddle(what);
+        sram_fail_clear_check($sformatf("%s, request withdrawn", what));
+      end
+      LOGIC_RESET: begin
+        u_jtag.to_idle();
+        @(negedge hclk);
+        sram_fail_first_access($sformatf("%s, after Test-Logic-Reset", what));
+        sram_fail_clear_check($sformatf("%s, after Test-Logic-Reset", what));
+      end
+      TAP_RESET: begin
+        @(negedge hclk);
+        trst_n = 1'b0;
+        repeat (10) @(negedge hclk);
+        trst_n = 1'b1;
+        sram_fail_first_access($sformatf("%s, after trst_n", what));
+        sram_fail_clear_check($sformatf("%s, after trst_n", what));
+      end
+      CORE_RESET: begin
+        logic [31:0] data;
+        int response;
+        core_reset(16);
+        response = ERROR;
+        for (int n = 0; n < 100 && response == ERROR; n++)
+          u_ahb.transfer(1'b0, REG_BIST_SRAM_FAIL_LOW, 3'd2, 32'd0, data, response);
+        if (response != OKAY || data != 32'h0)
+          fail($sformatf("%s: first OKAY read of BIST_SRAM_FAIL_LOW after core_rst_n got %s with %08h",
+                         what, u_ahb.response_name(response), data));
+        sram_fail_clear_check($sformatf("%s, after core_rst_n", what));
+      end
+      default: fail($sformatf("unknown clearing event %0d", clearing));
+    endcase
+  endtask
+
+  task automatic sram_fail_run(input int clearing, input string what);
+    sram_fail_finish(what);
+    sram_fail_clear(clearing, what);
   endtask
 
   // Exit1 to Pause, Pause to Exit2 and Exit2 back to Shift or on to Update
@@ -1933,6 +2122,7 @@
 
     run_bist("first run");
     run_bist("second run");
+    sram_fail_run(STRADDLE, "third run");
 
     // BIST leaves the SRAMs dirty, so traffic follows a core reset
     core_reset(24);
@@ -2084,6 +2274,7 @@
       core_reset_before_transfer(delay[0], delay);
     drain(20000);
     audit_counters();
+    sram_fail_run(CORE_RESET, "reset_core");
   endtask
 
   // hresetn of minimum length starting k hclk cycles after an address phase
@@ -2148,6 +2339,12 @@
     end
     drain(20000);
     audit_counters();
+
+    // the BIST result is kept through hresetn
+    sram_fail_finish("reset_fabric");
+    ahb_reset(8);
+    sram_fail_expect(planted, "reset_fabric, after hresetn");
+    sram_fail_clear(WITHDRAW, "reset_fabric");
   endtask
 
   task automatic tap_reset_in_shift(input bit stop_clock, input int unsigned bits);
@@ -2294,6 +2491,7 @@
     cycles(500);
     drain(20000);
     audit_counters();
+    sram_fail_run(TAP_RESET, "reset_tap");
   endtask
 
   // directed: class priority, batch buffers first, strays and steal control
@@ -2520,6 +2718,7 @@
     steal_from_fullest('{10, 0, 0, 70}, 3);
     steal_low_above_127();
     audit_counters();
+    sram_fail_run(LOGIC_RESET, "directed");
   endtask
 
 endmodule
