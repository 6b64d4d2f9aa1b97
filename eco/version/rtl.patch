diff --git a/rtl/fas_top_ahb.sv b/rtl/fas_top_ahb.sv
index f128716..5c30d64 100644
--- a/rtl/fas_top_ahb.sv
+++ b/rtl/fas_top_ahb.sv
@@ -179,12 +179,21 @@ module fas_top_ahb #(
     end
   end
 
+  // Version byte, one tie cell a bit
+  logic [7:0] version;
+
+  fas_version_cells #(
+    .VALUE (ID_VALUE[7:0])
+  ) u_version (
+    .version (version)
+  );
+
   // Read mux, in the wait state
   always_comb begin
     read_value = '0;
     case (offset)
       OFFSET_ID:
-        read_value = ID_VALUE;
+        read_value = {ID_VALUE[31:8], version};
       OFFSET_CONFIG:
         read_value = {16'h0000, 4'd8, 4'd4, 8'(CONTEXTS)};
       OFFSET_TIMEOUT:
diff --git a/rtl/fas_version_cells.sv b/rtl/fas_version_cells.sv
new file mode 100644
index 0000000..bb7924a
--- /dev/null
+++ b/rtl/fas_version_cells.sv
@@ -0,0 +1,20 @@
+// Version byte of the ID register, one kit tie cell a bit
+
+module fas_version_cells #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] version
+);
+
+  // Layout places a tie of the other polarity beside each cell, so that a
+  // new version is a change of metal only. Synthesis, layout and the version
+  // check find the cells by their names, gen_bit[b].gen_tie.u_cell.
+  for (genvar index = 0; index < 8; index++) begin : gen_bit
+    if (VALUE[index]) begin : gen_tie
+      TIEHIx1_ASAP7_75t_R u_cell (.H(version[index]));
+    end else begin : gen_tie
+      TIELOx1_ASAP7_75t_R u_cell (.L(version[index]));
+    end
+  end
+
+endmodule
