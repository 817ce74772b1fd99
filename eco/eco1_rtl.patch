diff -ru a/rtl/bongora_rsd.sv b/rtl/bongora_rsd.sv
--- a/rtl/bongora_rsd.sv
+++ b/rtl/bongora_rsd.sv
@@ -189,10 +189,15 @@
     .q(core_reset_seen_in_pclk_n)
   );
 
+  // The core half follows the pclk reset synchronizer rather than presetn.
+  // Its output rises only on the second pclk edge after presetn ends, and
+  // the first of those edges resets the pclk half, so with pclk stopped
+  // the core half stays in reset until the pclk half has dropped its
+  // request.
   rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_in_core (
     .clk(clk_core),
     .rst_n(core_rst_n),
-    .d(presetn),
+    .d(apb_rst_n),
     .q(apb_reset_seen_in_core_n)
   );
 
