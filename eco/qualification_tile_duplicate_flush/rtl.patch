--- a/rtl/pfe_chain_stage.sv
+++ b/rtl/pfe_chain_stage.sv
@@ -2,7 +2,9 @@
 // ch_out, record decode and the batch parameters. A record moves from the input
 // register to the output register in one cycle and the chain never stalls.
 // PARAM leaves with its index plus one, and the index it arrived with is the
-// tile number, so the eight copies of one netlist number themselves.
+// tile number, so the eight copies of one netlist number themselves. A FLUSH
+// that follows a FLUSH, and every later FLUSH up to the next PARAM, leaves
+// with bit 0 of its index set.
 module pfe_chain_stage
   import pfe_pkg::*;
 (
@@ -71,6 +73,27 @@
   assign record_index = in_index;
   assign record_bead = in_bead;
 
+  // duplicate FLUSH mark
+  logic last_flush;
+  logic duplicate_flush;
+  logic flush_mark;
+
+  assign flush_mark = flush_valid & (last_flush | duplicate_flush);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_flush <= 1'b0;
+      duplicate_flush <= 1'b0;
+    end else if (in_valid) begin
+      last_flush <= flush_valid;
+      if (is_param) begin
+        duplicate_flush <= 1'b0;
+      end else if (flush_mark) begin
+        duplicate_flush <= 1'b1;
+      end
+    end
+  end
+
   // output register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -83,7 +106,7 @@
   end
 
   always_ff @(posedge clk) begin
-    ch_out_index <= is_param ? in_index + 1'b1 : in_index;
+    ch_out_index <= is_param ? in_index + 1'b1 : in_index | INDEX_W'(flush_mark);
     ch_out_bead <= in_bead;
   end
 
