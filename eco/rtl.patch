--- a/rtl/wss_regfile.sv
+++ b/rtl/wss_regfile.sv
@@ -18,6 +18,7 @@
   input  logic                              bist_running,
   input  logic                              bist_done,
   input  logic [CLUSTERS-1:0]               bist_failed_cluster,
+  input  logic [CLUSTERS*SRAMS-1:0]         bist_sram_fail,
 
   output logic                              cfg_steal_en,
   output logic [QUEUE_COUNT_W-1:0]          cfg_steal_low,
@@ -26,7 +27,7 @@
   input  logic [CLUSTERS-1:0][STS_W-1:0]    sts_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5753_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5753_5302;
 
   localparam logic [9:0] ADDR_ID             = 10'h000;
   localparam logic [9:0] ADDR_CONTROL        = 10'h001;
@@ -36,6 +37,8 @@
   localparam logic [9:0] ADDR_COUNTER_SELECT = 10'h005;
   localparam logic [9:0] ADDR_COUNTER_VALUE  = 10'h006;
   localparam logic [9:0] ADDR_BIST_FAIL      = 10'h007;
+  localparam logic [9:0] ADDR_BIST_SRAM_FAIL_LOW  = 10'h008;
+  localparam logic [9:0] ADDR_BIST_SRAM_FAIL_HIGH = 10'h009;
 
   logic        req_sync;
   logic        hclk_alive;
@@ -130,6 +133,10 @@
         read_value = sts_data[counter_cluster];
       ADDR_BIST_FAIL:
         read_value = 32'(bist_failed_cluster);
+      ADDR_BIST_SRAM_FAIL_LOW:
+        read_value = bist_sram_fail[31:0];
+      ADDR_BIST_SRAM_FAIL_HIGH:
+        read_value = 32'(bist_sram_fail[CLUSTERS*SRAMS-1:32]);
       default:
         read_value = '0;
     endcase
--- a/rtl/wss_top.sv
+++ b/rtl/wss_top.sv
@@ -234,6 +234,7 @@
     .bist_running        (bist_running),
     .bist_done           (bist_done),
     .bist_failed_cluster (bist_failed_cluster),
+    .bist_sram_fail      (bist_fail),
     .cfg_steal_en        (cfg_steal_en),
     .cfg_steal_low       (cfg_steal_low),
     .cfg_steal_high      (cfg_steal_high),
