diff --git a/rtl/fas_top.sv b/rtl/fas_top.sv
index 63a1338..d2967d6 100644
--- a/rtl/fas_top.sv
+++ b/rtl/fas_top.sv
@@ -498,6 +498,7 @@ module fas_top #(
   logic [PLANES-1:0]        plane_eof;
   logic [PLANES-1:0][255:0] plane_data;
   logic [PLANES-1:0][63:0]  plane_header;
+  logic [PLANES-1:0]        plane_first;
 
   fas_top_crossbar u_crossbar (
     .clk          (clk),
@@ -512,7 +513,8 @@ module fas_top #(
     .plane_sof    (plane_sof),
     .plane_eof    (plane_eof),
     .plane_data   (plane_data),
-    .plane_header (plane_header)
+    .plane_header (plane_header),
+    .plane_first  (plane_first)
   );
 
   assign plane0_valid = plane_valid[0];
@@ -625,6 +627,7 @@ module fas_top #(
     .stat_backlog  (stat_backlog),
     .stat_decision (stat_decision),
     .stat_refusal  (stat_refusal),
+    .plane_first   (plane_first),
     .cfg_timeout   (cfg_timeout),
     .cfg_weight    (cfg_weight)
   );
diff --git a/rtl/fas_top_ahb.sv b/rtl/fas_top_ahb.sv
index a5bdce7..f128716 100644
--- a/rtl/fas_top_ahb.sv
+++ b/rtl/fas_top_ahb.sv
@@ -28,6 +28,7 @@ module fas_top_ahb #(
   input  logic [3:0][5:0] stat_backlog,
   input  logic            stat_decision,
   input  logic [3:0]      stat_refusal,
+  input  logic [7:0]      plane_first,
 
   output logic [9:0]      cfg_timeout,
   output logic [63:0]     cfg_weight
@@ -43,6 +44,7 @@ module fas_top_ahb #(
   localparam logic [5:0] OFFSET_DECISIONS = 6'h2C;
   localparam logic [5:0] OFFSET_REFUSALS = 6'h2D;
   localparam logic [5:0] OFFSET_BACKLOG = 6'h2E;
+  localparam logic [2:0] OFFSET_PLANE_FRAMES = 3'b110;
 
   // Address phase
   logic access;
@@ -114,9 +116,11 @@ module fas_top_ahb #(
   logic [3:0][5:0] backlog_q;
   logic            decision_q;
   logic [3:0]      refusal_q;
+  logic [7:0]      plane_first_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      plane_first_q <= '0;
       packet_q <= '0;
       error_q <= '0;
       frame_q <= '0;
@@ -130,6 +134,7 @@ module fas_top_ahb #(
       backlog_q <= stat_backlog;
       decision_q <= stat_decision;
       refusal_q <= stat_refusal;
+      plane_first_q <= plane_first;
     end
   end
 
@@ -139,6 +144,7 @@ module fas_top_ahb #(
   logic [31:0] frames [4];
   logic [31:0] decisions;
   logic [31:0] refusals;
+  logic [31:0] plane_frames [8];
   logic [2:0]  refusal_sum;
 
   assign refusal_sum = 3'(refusal_q[0]) + 3'(refusal_q[1]) + 3'(refusal_q[2]) + 3'(refusal_q[3]);
@@ -150,6 +156,8 @@ module fas_top_ahb #(
         errors[slice] <= '0;
         frames[slice] <= '0;
       end
+      for (int plane = 0; plane < 8; plane++)
+        plane_frames[plane] <= '0;
       decisions <= '0;
       refusals <= '0;
     end else begin
@@ -161,6 +169,10 @@ module fas_top_ahb #(
         if (frame_q[slice])
           frames[slice] <= frames[slice] + 32'd1;
       end
+      for (int plane = 0; plane < 8; plane++) begin
+        if (plane_first_q[plane])
+          plane_frames[plane] <= plane_frames[plane] + 32'd1;
+      end
       if (decision_q)
         decisions <= decisions + 32'd1;
       refusals <= refusals + 32'(refusal_sum);
@@ -192,6 +204,8 @@ module fas_top_ahb #(
           read_value = errors[offset[1:0]];
         if (offset[5:2] == 4'b1010)
           read_value = frames[offset[1:0]];
+        if (offset[5:3] == OFFSET_PLANE_FRAMES)
+          read_value = plane_frames[offset[2:0]];
       end
     endcase
   end
diff --git a/rtl/fas_top_crossbar.sv b/rtl/fas_top_crossbar.sv
index c14a4a2..dea3d4d 100644
--- a/rtl/fas_top_crossbar.sv
+++ b/rtl/fas_top_crossbar.sv
@@ -2,6 +2,8 @@
 // beats of the slices that address it into its own output flops, and the
 // scheduler's booking guarantees at most one such slice per plane and cycle.
 // The slice index goes into header bits 30:29 on the first beat of a frame.
+// A pulse for each first beat that leaves a plane goes to the plane's frame
+// counter in the management slave.
 
 module fas_top_crossbar #(
   parameter int SLICES = 4,
@@ -21,7 +23,8 @@ module fas_top_crossbar #(
   output logic [PLANES-1:0]          plane_sof,
   output logic [PLANES-1:0]          plane_eof,
   output logic [PLANES-1:0][255:0]   plane_data,
-  output logic [PLANES-1:0][63:0]    plane_header
+  output logic [PLANES-1:0][63:0]    plane_header,
+  output logic [PLANES-1:0]          plane_first
 );
 
   // Slice index into the header
@@ -63,6 +66,14 @@ module fas_top_crossbar #(
       plane_data[plane] <= data_next;
       plane_header[plane] <= header_next;
     end
+
+    // First beat of a frame leaving the plane port, for the plane's counter
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        plane_first[plane] <= 1'b0;
+      else
+        plane_first[plane] <= plane_valid[plane] & plane_sof[plane];
+    end
   end
 
 endmodule
