--- a/rtl/bongora_rsd.sv
+++ b/rtl/bongora_rsd.sv
@@ -51,6 +51,7 @@
   logic hbm_on;
   logic soc_on;
   logic select_soc;
+  logic select_soc_held;
   logic power_on_reset_n;
 
   // resets
@@ -148,6 +149,12 @@
   // clock mux and test clocks
   assign power_on_reset_n = rst_n | presetn;
 
+  // The mux sees clk_hbm selected while the APB power-on reset synchronizer
+  // holds its reset. It asserts at once and releases two pclk edges after
+  // CLOCK_SELECT has taken its reset, so a power-on reset with pclk stopped
+  // brings clk_core up on clk_hbm whatever CLOCK_SELECT held.
+  assign select_soc_held = select_soc & apb_power_on_rst_n;
+
   rsd_clock_mux u_clock_mux (
     .clk_hbm(clk_hbm),
     .clk_soc(clk_soc),
@@ -155,7 +162,7 @@
     .pclk(pclk),
     .test_mode(test_mode),
     .power_on_reset_n(power_on_reset_n),
-    .select_soc(select_soc),
+    .select_soc(select_soc_held),
     .clk_core(clk_core),
     .pclk_muxed(pclk_muxed),
     .hbm_on(hbm_on),
--- a/rtl/rsd_apb_bridge.sv
+++ b/rtl/rsd_apb_bridge.sv
@@ -74,9 +74,11 @@
   assign request_error = response_error;
 
   // core half
+  // The request synchronizer has no reset, so that it follows the request
+  // toggle while the core half is in reset and pclk is stopped.
   rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
     .clk(clk_core),
-    .rst_n(core_rst_n),
+    .rst_n(1'b1),
     .d(request_toggle),
     .q(request_sync)
   );
@@ -86,21 +88,19 @@
   assign access_address = held_address;
   assign access_write_data = held_write_data;
 
-  // The error flag resets to 1. When a reset of the core half alone returns
-  // the acknowledge to the value that an open request waits for, that
-  // request completes with an error. The read data keep their value, so a
-  // completion that crosses a reset never carries a half-cleared word.
+  // In reset the seen flag and the acknowledge load the synchronized
+  // request toggle, so an open request is taken as seen and acknowledged:
+  // it is never performed after the reset, and it completes with the error
+  // flag, which resets to 1, once pclk runs. The read data keep their value,
+  // so a completion that crosses a reset never carries a half-cleared word.
   always_ff @(posedge clk_core) begin
+    request_seen <= request_sync;
     if (!core_rst_n) begin
-      request_seen <= 1'b0;
-      acknowledge_toggle <= 1'b0;
+      acknowledge_toggle <= request_sync;
       response_error <= 1'b1;
-    end else begin
-      request_seen <= request_sync;
-      if (access_done) begin
-        acknowledge_toggle <= ~acknowledge_toggle;
-        response_error <= access_error;
-      end
+    end else if (access_done) begin
+      acknowledge_toggle <= ~acknowledge_toggle;
+      response_error <= access_error;
     end
   end
 
