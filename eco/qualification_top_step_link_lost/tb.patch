--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -1252,10 +1252,12 @@
       fail($sformatf("ERROR reads 0x%08h after the peer reset with flits in flight, expected LINK_LOST alone", error_bits));
     end
     cfg_write(REG_ERROR, 32'(1 << ERROR_LINK_LOST));
+    wait_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, 20, "STATUS.link_lost after the step with the peer reset");
 
     // a full step after it
     run_case("reset_after");
     expect_register(REG_ERROR, 32'h0, "ERROR after the step that follows the peer reset");
+    wait_register(REG_STATUS, 32'h0000_0040, 32'h0000_0000, 20, "STATUS.link_lost after the next step");
     check_link_idle("after the peer reset");
 
     // the peer's reset with every credit back loses nothing
