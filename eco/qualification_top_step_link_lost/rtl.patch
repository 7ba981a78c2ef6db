--- a/rtl/pfe_registers.sv
+++ b/rtl/pfe_registers.sv
@@ -1,7 +1,8 @@
 // Register file of the register port, in the clk domain.
 // One access arrives at a time from the handshake's clk side. Writes to the
 // step parameters and START are refused while a step runs and set their
-// error bits; the counters are cleared by START and hold after the step.
+// error bits; the counters are cleared by START and hold after the step, as
+// does STATUS.link_lost, a copy of ERROR.LINK_LOST for the present or last step.
 module pfe_registers (
   input  logic                       clk,
   input  logic                       reset,
@@ -64,6 +65,7 @@
   logic [31:0] pairs;
   logic [31:0] stall_cycles;
   logic [31:0] cand_cycles;
+  logic        step_link_lost;
 
   assign busy = (phase != 2'd0);
   assign write = access_valid && access_write;
@@ -130,6 +132,15 @@
     end
   end
 
+  // link lost in the present or last step
+  always_ff @(posedge clk) begin
+    if (reset || start) begin
+      step_link_lost <= 1'b0;
+    end else if (link_lost) begin
+      step_link_lost <= 1'b1;
+    end
+  end
+
   // step counters
   always_ff @(posedge clk) begin
     if (reset || start) begin
@@ -155,7 +166,7 @@
   always_comb begin
     access_read_data = '0;
     case (access_address)
-      ADDR_STATUS: access_read_data[5:0] = {link_up_peer, link_up_local, phase, done, busy};
+      ADDR_STATUS: access_read_data[6:0] = {step_link_lost, link_up_peer, link_up_local, phase, done, busy};
       ADDR_ERROR: access_read_data[4:0] = error_bits;
       ADDR_STEP: access_read_data[23:0] = step;
       ADDR_HOME_COUNT: access_read_data[10:0] = home_count;
