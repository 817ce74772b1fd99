--- a/tb/bongora_rsd_tb.sv
+++ b/tb/bongora_rsd_tb.sv
@@ -628,6 +628,37 @@
     end
   endtask
 
+  // refused core-domain access
+  // The wait limit is cut to a few cycles. A transfer that hangs anyway is
+  // cleared with presetn, because the pclk half would hold it and stall
+  // every later access.
+  localparam int REFUSED_WAIT_LIMIT = 2;
+
+  task automatic apb_expect_refused(input bit write, input logic [11:0] address, input string what);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int limit;
+    limit = apb_wait_limit;
+    apb_wait_limit = REFUSED_WAIT_LIMIT;
+    apb_access(write, address, 32'hF, data, error, waits);
+    apb_wait_limit = limit;
+    if (apb_aborted) begin
+      fail($sformatf("%s at %h: no apb_pready in %0d pclk cycles", what, address, REFUSED_WAIT_LIMIT + 1));
+      pulse_presetn();
+      return;
+    end
+    if (waits != 0) begin
+      fail($sformatf("%s at %h takes %0d wait states", what, address, waits));
+    end
+    if (error !== 1'b1) begin
+      fail($sformatf("%s at %h completes without pslverr", what, address));
+    end
+    if (!write && data !== 32'h0) begin
+      fail($sformatf("%s at %h returns %h", what, address, data));
+    end
+  endtask
+
   // after a reset the core half may refuse for a few cycles
   task automatic apb_core_retry(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
@@ -1829,7 +1860,12 @@
     if (hbm_pulses + soc_pulses != pulses) begin
       fail("clk_core runs with clk_hbm selected and stopped");
     end
-    apb_expect(CLOCK_STATUS, {28'h0, PENDING}, "CLOCK_STATUS with clk_hbm stopped");
+    apb_expect(CLOCK_STATUS, {28'h0, CORE_IN_RESET | PENDING}, "CLOCK_STATUS with clk_hbm stopped");
+
+    // core domain held in reset until clk_soc is selected
+    apb_expect_refused(1'b0, STATUS, "STATUS read with clk_core stopped");
+    apb_expect_refused(1'b1, CONTROL, "CONTROL write with clk_core stopped");
+    apb_expect(CLOCK_STATUS, {28'h0, CORE_IN_RESET | PENDING}, "CLOCK_STATUS after the refused accesses");
     select_clock(1'b1);
     apb_read(CLOCK_STATUS, data);
     if (data[3:0] == SOC_ON) begin
