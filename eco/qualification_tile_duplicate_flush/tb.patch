--- a/tests/tile/pfe_tile_tb.sv
+++ b/tests/tile/pfe_tile_tb.sv
@@ -8,7 +8,8 @@
 // the whole sequence. +test=hold opens rt_ready for one cycle in 20, so that
 // finished slots wait while later slots take results. +test=number checks
 // which LOAD records a tile keeps for each tile number, and +test=offer that a
-// return record is offered without waiting for rt_ready.
+// return record is offered without waiting for rt_ready. +test=flush_repeat
+// sends a FLUSH directly after another, which the chain marks.
 module pfe_tile_tb;
 
   import pfe_pkg::*;
@@ -110,6 +111,28 @@
 
   // chain output follows ch_in two cycles later
   // The tile registers rst_n once, so it leaves reset one cycle after the pin.
+  // A FLUSH whose previous record was a FLUSH, and every later FLUSH up to the
+  // next PARAM, leaves with index bit 0 set.
+  logic         last_flush;
+  logic         duplicate_flush;
+  logic         flush_mark;
+
+  assign flush_mark = (ch_in_kind == KIND_FLUSH) && (last_flush || duplicate_flush);
+
+  always @(posedge clk) begin
+    if (!tile_reset_n) begin
+      last_flush <= 1'b0;
+      duplicate_flush <= 1'b0;
+    end else if (ch_in_valid) begin
+      last_flush <= (ch_in_kind == KIND_FLUSH);
+      if (ch_in_kind == KIND_PARAM) begin
+        duplicate_flush <= 1'b0;
+      end else if (flush_mark) begin
+        duplicate_flush <= 1'b1;
+      end
+    end
+  end
+
   logic         tile_reset_n;
   logic         tile_reset_held_n;
   logic         sent_valid [3];
@@ -122,7 +145,7 @@
     sent_valid[2] <= sent_valid[1] & tile_reset_n;
     sent_valid[1] <= ch_in_valid & tile_reset_n;
     sent_record[2] <= sent_record[1];
-    sent_record[1] <= {ch_in_kind, (ch_in_kind == KIND_PARAM) ? ch_in_index + 11'd1 : ch_in_index, ch_in_bead};
+    sent_record[1] <= {ch_in_kind, (ch_in_kind == KIND_PARAM) ? ch_in_index + 11'd1 : ch_in_index | 11'(flush_mark), ch_in_bead};
   end
 
   always @(negedge clk) begin
@@ -420,6 +443,37 @@
     end
   endtask
 
+  // Two batches of three entries: in the first a FLUSH directly after another,
+  // which the tile merges (the entries are unloaded once) and the chain marks,
+  // and then a third FLUSH after the unload, marked too; in the second a single
+  // FLUSH after the PARAM, unmarked.
+  task automatic flush_repeat_checks();
+    ready_mode = 1;
+    for (int repeated = 1; repeated >= 0; repeated--) begin
+      send(KIND_PARAM, 2, random_bead());
+      foreach (offer_entries[n]) begin
+        send(KIND_LOAD, 256 + 32 + offer_entries[n], random_bead());
+        expect_word[expect_count] = return_word(RT_UNLOAD, 256 + 32 + offer_entries[n]);
+        expect_count++;
+      end
+      send(KIND_FLUSH, 0, '0);
+      if (repeated == 1) begin
+        send(KIND_FLUSH, 0, '0);
+      end
+      wait_received(expect_count);
+      wait_cycles(30);
+      if (repeated == 1) begin
+        foreach (offer_entries[n]) begin
+          expect_word[expect_count] = return_word(RT_UNLOAD, 256 + 32 + offer_entries[n]);
+          expect_count++;
+        end
+        send(KIND_FLUSH, 0, '0);
+        wait_received(expect_count);
+        wait_cycles(30);
+      end
+    end
+  endtask
+
   task automatic apply_reset(input int length);
     @(posedge clk);
     rst_n <= 1'b0;
@@ -547,6 +601,13 @@
       start = cycle;
       play(0, stim_count, 0);
       finish_run(start);
+    end else if (test == "flush_repeat") begin
+      int start;
+
+      start = cycle;
+      expect_count = 0;
+      flush_repeat_checks();
+      finish_run(start);
     end else if (test == "reset") begin
       int start;
 
