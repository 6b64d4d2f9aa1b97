diff --git a/rtl/fas_top_ahb.sv b/rtl/fas_top_ahb.sv
--- a/rtl/fas_top_ahb.sv
+++ b/rtl/fas_top_ahb.sv
@@ -34,7 +34,7 @@
   output logic [63:0]     cfg_weight
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4641_5303;
+  localparam logic [31:0] ID_VALUE = 32'h4641_5304;
   localparam logic [9:0]  TIMEOUT_RESET = 10'd64;
 
   // Word offsets within the map
diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -25,7 +25,7 @@
   localparam int unsigned ADDR_BACKLOG = 32'h0B8;
   localparam int unsigned ADDR_PLANE_FRAMES = 32'h0C0;
   localparam int unsigned ADDR_STATUS = 32'h0E0;
-  localparam int unsigned BLOCK_ID = 32'h4641_5303;
+  localparam int unsigned BLOCK_ID = 32'h4641_5304;
 
   // Ports of the design
   logic clk = 1'b0;
