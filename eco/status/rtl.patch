diff --git a/rtl/fas_top_ahb.sv b/rtl/fas_top_ahb.sv
index 5c30d64..5ca2a62 100644
--- a/rtl/fas_top_ahb.sv
+++ b/rtl/fas_top_ahb.sv
@@ -34,7 +34,7 @@ module fas_top_ahb #(
   output logic [63:0]     cfg_weight
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4641_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4641_5302;
   localparam logic [9:0]  TIMEOUT_RESET = 10'd64;
 
   // Word offsets within the map
@@ -45,6 +45,7 @@ module fas_top_ahb #(
   localparam logic [5:0] OFFSET_REFUSALS = 6'h2D;
   localparam logic [5:0] OFFSET_BACKLOG = 6'h2E;
   localparam logic [2:0] OFFSET_PLANE_FRAMES = 3'b110;
+  localparam logic [5:0] OFFSET_STATUS = 6'h38;
 
   // Address phase
   logic access;
@@ -109,6 +110,19 @@ module fas_top_ahb #(
     assign cfg_weight[8*plane +: 8] = weight[plane];
   end
 
+  // Bus error flag, write one to clear. Software behind a bridge that drops
+  // ERROR responses reads it to learn that a transfer was refused.
+  logic bus_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      bus_error <= 1'b0;
+    else if (error_pending)
+      bus_error <= 1'b1;
+    else if (write_pending && offset == OFFSET_STATUS && ahb_hwdata[0])
+      bus_error <= 1'b0;
+  end
+
   // Status inputs, registered beside the slave
   logic [3:0]      packet_q;
   logic [3:0]      error_q;
@@ -204,6 +218,8 @@ module fas_top_ahb #(
         read_value = refusals;
       OFFSET_BACKLOG:
         read_value = {2'b00, backlog_q[3], 2'b00, backlog_q[2], 2'b00, backlog_q[1], 2'b00, backlog_q[0]};
+      OFFSET_STATUS:
+        read_value = {31'd0, bus_error};
       default: begin
         if (offset[5:3] == 3'b001)
           read_value = {24'd0, weight[offset[2:0]]};
@@ -219,4 +235,18 @@ module fas_top_ahb #(
     endcase
   end
 
+  // Checks
+  logic checks_on;
+
+  fas_check_enable u_check_enable (
+    .clk       (clk),
+    .reset     (!rst_n),
+    .checks_on (checks_on)
+  );
+
+  // The first cycle of an ERROR response is a data phase of its own, so the
+  // flag is never set and cleared at one edge
+  bus_error_set_or_clear: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
+    !(error_pending && write_pending && offset == OFFSET_STATUS && ahb_hwdata[0]));
+
 endmodule
