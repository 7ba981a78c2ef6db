--- a/rtl/pfe_return_port.sv
+++ b/rtl/pfe_return_port.sv
@@ -2,6 +2,7 @@
 // PARTIAL of the slot at the return pointer whenever its register is free. After
 // FLUSH, once every earlier candidate's PARTIAL has been taken, it scans the 16
 // entries in order, one per cycle, and returns an UNLOAD for each valid one.
+// An UNLOAD carries the accumulated force negated on each axis.
 module pfe_return_port
   import pfe_pkg::*;
 (
@@ -92,7 +93,7 @@
       rt_pairs <= return_pairs;
     end else if (unload_take) begin
       rt_index <= unload_index;
-      rt_force <= unload_force;
+      rt_force <= {-unload_force[2*FORCE_W +: FORCE_W], -unload_force[FORCE_W +: FORCE_W], -unload_force[0 +: FORCE_W]};
       rt_pairs <= '0;
     end
   end
