--- a/rtl/bongora_rsd.sv
+++ b/rtl/bongora_rsd.sv
@@ -195,10 +195,13 @@
 
   // The other domain's reset reaches each half of the bridge through a
   // plain synchronizer, so that it asserts on a clock edge there as well.
+  // The pclk half takes the core reset synchronizer's output, not rst_n,
+  // because that output releases only on clk_core edges and so holds the
+  // core domain in reset while clk_core is stopped.
   rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_in_pclk (
     .clk(pclk_muxed),
     .rst_n(apb_rst_n),
-    .d(rst_n),
+    .d(core_rst_n),
     .q(core_reset_seen_in_pclk_n)
   );
 
