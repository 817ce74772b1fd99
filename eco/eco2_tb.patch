--- a/tb/bongora_rsd_tb.sv
+++ b/tb/bongora_rsd_tb.sv
@@ -490,6 +490,28 @@
   bit apb_aborted;
   int apb_core_waits_max;
 
+  // Core-domain accesses since the pclk half of the bridge was last reset:
+  // their parity is its request toggle. A refused access completes with no
+  // wait state and toggles nothing. presetn resets that half, and so does
+  // rst_n while pclk runs.
+  int core_accesses = 0;
+
+  always @(negedge presetn) begin
+    core_accesses = 0;
+  end
+
+  always @(posedge rst_n) begin
+    if (pclk_run) begin
+      core_accesses = 0;
+    end
+  end
+
+  function automatic void count_core_access(logic [11:0] address, int waits);
+    if (address >= 12'h100 && waits > 0) begin
+      core_accesses++;
+    end
+  endfunction
+
   // One process runs every access, so the access code exists once.
   bit          apb_pending = 1'b0;
   bit          apb_request_write;
@@ -550,6 +572,9 @@
       end
       apb_psel = 1'b0;
       apb_penable = 1'b0;
+      if (!apb_aborted && presetn === 1'b1) begin
+        count_core_access(apb_request_address, apb_reply_waits);
+      end
       if (apb_request_address >= 12'h100 && apb_reply_waits > apb_core_waits_max) begin
         apb_core_waits_max = apb_reply_waits;
       end
@@ -2466,6 +2491,9 @@
     end
     apb_psel = 1'b0;
     apb_penable = 1'b0;
+    if (outcome.completed && !apb_master_reset) begin
+      count_core_access(address, outcome.waits);
+    end
   endtask
 
   // the APB master is reset with presetn and drops the bus at once
@@ -2841,7 +2869,364 @@
     check_registers("presetn sweep");
   endtask
 
-  // presetn alone with pclk stopped around it
+  // rst_n alone with pclk stopped from a point of a core-domain access until
+  // after the reset. The access takes the request toggle to the given value:
+  // it is the odd one since the pclk half was last reset for toggle 1, the
+  // even one for toggle 0. Reads sent without a credit right after the reset
+  // are dropped and counted, and a drop-count clear performed on leaving
+  // reset shows in DROP_COUNT.
+  localparam int STOP_AT = 0;
+  localparam int STOP_BEFORE_CORE_EDGE = 1;
+  localparam int STOP_READY = 2;
+  localparam int STOP_AFTER = 3;
+  localparam int EARLY_READS = 4;
+
+  localparam int PHASE_SYNCHRONIZER = 0;
+  localparam int PHASE_ACKNOWLEDGE = 1;
+  localparam int PHASE_COMPLETING = 2;
+  localparam int PHASE_COMPLETED = 3;
+
+  longint pready_rise_ps = -1;
+  int     rst_n_phase_steps [4];
+
+  always @(posedge apb_pready) begin
+    pready_rise_ps = now_ps();
+  end
+
+  // Names of unequal length stay out of the conditional operator, which one
+  // simulator pads as a vector.
+  function automatic string source_name(bit soc);
+    if (soc) begin
+      return "clk_soc";
+    end
+    return "clk_hbm";
+  endfunction
+
+  function automatic string access_name(bit write);
+    if (write) begin
+      return "CONTROL write";
+    end
+    return "DROP_COUNT read";
+  endfunction
+
+  function automatic string phase_name(int phase);
+    case (phase)
+      PHASE_SYNCHRONIZER: return "request in the synchronizer";
+      PHASE_ACKNOWLEDGE: return "acknowledge not yet seen in pclk";
+      PHASE_COMPLETING: return "acknowledge seen, transfer completing";
+      default: return "transfer completed";
+    endcase
+  endfunction
+
+  // The stop point is offset_ns after the setup edge (STOP_AT), halfway to
+  // the first clk_core edge after it, offset_ns after apb_pready rises
+  // (STOP_READY), or offset_ns after the master leaves the bus (STOP_AFTER).
+  task automatic rst_n_met_by_access(input bit soc, input bit write, input bit toggle, input int stop,
+                                     input real offset_ns, input bit full_check, input string label, output int phase);
+    apb_outcome_t outcome;
+    logic [11:0] address;
+    logic [31:0] expected;
+    logic [31:0] data;
+    bit returned;
+    bit cut;
+    int accesses_before;
+    int setup_cycle;
+    int core_edges;
+    int selected_before;
+    int other_before;
+    int selected_pulses;
+    int other_pulses;
+    int pulses_min;
+    longint core_ps;
+    longint setup_edge_ps;
+    longint next_core_ps;
+    longint stop_ps;
+    string where;
+
+    core_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
+    address = write ? CONTROL : DROP_COUNT;
+    expected = drops;
+
+    // this access takes the toggle to the given value
+    if ((core_accesses + 1) % 2 != toggle) begin
+      apb_expect(DROP_COUNT, drops, {label, ": DROP_COUNT before the access"});
+    end
+    if ((core_accesses + 1) % 2 != toggle) begin
+      fail($sformatf("bench: %s: the access would take the request toggle to %0d", label, !toggle));
+    end
+    accesses_before = core_accesses;
+    for (int i = 0; i < 60; i++) begin
+      tx.send_clean(2);
+    end
+    wait_steps(10);
+
+    returned = 1'b0;
+    phase = PHASE_COMPLETED;
+    @(negedge pclk);
+    setup_edge_ps = now_ps() + longint'($rtoi(pclk_period_ns * 500.0 + 0.5));
+    fork
+      begin
+        apb_transfer(write, address, 32'hF, outcome);
+        returned = 1'b1;
+      end
+      begin
+        @(posedge pclk);
+        #(0.001);
+        setup_cycle = cycle;
+        case (stop)
+          STOP_BEFORE_CORE_EDGE: begin
+            next_core_ps = edge_ps + core_ps;
+            while (next_core_ps <= now_ps()) begin
+              next_core_ps += core_ps;
+            end
+            #(real'(next_core_ps - now_ps()) / 2000.0);
+          end
+          STOP_READY: begin
+            wait (apb_pready === 1'b1);
+            #(offset_ns);
+          end
+          STOP_AFTER: begin
+            wait (returned);
+            #(offset_ns);
+          end
+          default: begin
+            #(offset_ns - 0.001);
+          end
+        endcase
+
+        // phase at the stop
+        stop_ps = now_ps();
+        core_edges = cycle - setup_cycle;
+        if (pready_rise_ps < setup_edge_ps) begin
+          phase = core_edges < 2 ? PHASE_SYNCHRONIZER : PHASE_ACKNOWLEDGE;
+        end else if (apb_pready === 1'b1) begin
+          phase = PHASE_COMPLETING;
+        end else begin
+          phase = PHASE_COMPLETED;
+        end
+        pclk_run = 1'b0;
+        assert_rst_n();
+        tx.queue.delete();
+        selected_before = soc ? soc_pulses : hbm_pulses;
+        other_before = soc ? hbm_pulses : soc_pulses;
+        hold_reset(rst_fall_ps, RESET_NS);
+        for (int i = 0; i < EARLY_READS; i++) begin
+          tx.send_uncredited();
+        end
+        release_rst_n();
+        wait_steps(40);
+
+        // clock source through the reset
+        selected_pulses = (soc ? soc_pulses : hbm_pulses) - selected_before;
+        other_pulses = (soc ? hbm_pulses : soc_pulses) - other_before;
+        pulses_min = int'((now_ps() - rst_fall_ps) / 1000.0 / core_period_ns) - 4;
+        if (other_pulses != 0 || selected_pulses < pulses_min) begin
+          fail($sformatf("%s: clk_core gave %0d %s and %0d %s pulses during rst_n alone, expected %0d or more of %s only",
+                         label, selected_pulses, source_name(soc), other_pulses, source_name(!soc), pulses_min,
+                         source_name(soc)));
+        end
+        restart_rise = pclk_rises + 1;
+        pclk_run = 1'b1;
+      end
+    join
+    where = $sformatf("%s (%s, pclk stopped %0.3f ns after the setup edge)", label, phase_name(phase),
+                      (stop_ps - setup_edge_ps) / 1000.0);
+    rst_n_phase_steps[phase]++;
+    if (stop_ps <= setup_edge_ps) begin
+      fail($sformatf("bench: %s: pclk stopped before the setup edge", where));
+    end
+    if (drops != EARLY_READS) begin
+      fail($sformatf("bench: %s: %0d reads dropped after the reset, expected %0d", where, drops, EARLY_READS));
+    end
+
+    // A cut-off access ends with pslverr and is not performed after the
+    // reset. One whose acknowledge pclk had seen completes as it stood.
+    cut = phase == PHASE_SYNCHRONIZER || phase == PHASE_ACKNOWLEDGE;
+    if (!outcome.completed) begin
+      fail($sformatf("%s: the transfer never completes", where));
+    end else if (cut) begin
+      if (outcome.error !== 1'b1) begin
+        fail($sformatf("%s: the access completes without pslverr, read data %h", where, outcome.data));
+      end else if (outcome.data !== 32'h0) begin
+        fail($sformatf("%s: the access fails with read data %h", where, outcome.data));
+      end
+      if (outcome.answer_rise - restart_rise >= 6) begin
+        fail($sformatf("%s: the transfer completes at pclk edge %0d after the restart", where,
+                       outcome.answer_rise - restart_rise + 1));
+      end
+    end else begin
+      if (outcome.error !== 1'b0) begin
+        fail($sformatf("%s: the access fails with pslverr", where));
+      end else if (!write && outcome.data !== expected) begin
+        fail($sformatf("%s: DROP_COUNT (108) reads %h, expected %h", where, outcome.data, expected));
+      end
+      if (phase == PHASE_COMPLETING && outcome.answer_rise != restart_rise) begin
+        fail($sformatf("%s: the transfer completes at pclk edge %0d after the restart, not the first", where,
+                       outcome.answer_rise - restart_rise + 1));
+      end
+    end
+    if (core_accesses != accesses_before + 1) begin
+      fail($sformatf("bench: %s: %0d core accesses counted, expected %0d", where, core_accesses,
+                     accesses_before + 1));
+    end
+
+    // no repeat, same clock select
+    apb_read(DROP_COUNT, data);
+    if (data !== drops && write) begin
+      fail($sformatf("%s: DROP_COUNT %0d after the reset, expected %0d: the clear was performed after the reset",
+                     where, data, drops));
+    end else if (data !== drops) begin
+      fail($sformatf("%s: DROP_COUNT %0d after the reset, expected %0d", where, data, drops));
+    end
+    apb_expect(CLOCK_SELECT, {31'h0, soc}, {where, ": CLOCK_SELECT after rst_n"});
+    apb_expect(CLOCK_STATUS, {28'h0, soc ? SOC_ON : HBM_ON}, {where, ": CLOCK_STATUS after rst_n"});
+    drain();
+    if (full_check) begin
+      check_registers(where);
+    end
+  endtask
+
+  // Named phases, write and read. At toggle 0 only the two phases that cut
+  // the access off are run.
+  task automatic rst_n_stopped_phases(input bit soc, input bit toggle);
+    int phase;
+    string label;
+    for (int kind = 0; kind < 2; kind++) begin
+      label = "rst_n with pclk stopped";
+      if (!toggle) begin
+        label = {label, " at toggle 0"};
+      end
+      label = $sformatf("%s, %s, %s", label, source_name(soc), access_name(kind == 0));
+      rst_n_met_by_access(soc, kind == 0, toggle, STOP_BEFORE_CORE_EDGE, 0.0, 1'b1, label, phase);
+      if (phase != PHASE_SYNCHRONIZER) begin
+        fail($sformatf("bench: %s: stop before the first clk_core edge lands in phase %s", label, phase_name(phase)));
+      end
+      rst_n_met_by_access(soc, kind == 0, toggle, STOP_AT, 13.7, 1'b1, label, phase);
+      if (phase != PHASE_ACKNOWLEDGE) begin
+        fail($sformatf("bench: %s: stop 13.7 ns after the setup edge lands in phase %s", label, phase_name(phase)));
+      end
+      if (toggle) begin
+        rst_n_met_by_access(soc, kind == 0, toggle, STOP_READY, 2.0, 1'b1, label, phase);
+        if (phase != PHASE_COMPLETING) begin
+          fail($sformatf("bench: %s: stop 2 ns after apb_pready rises lands in phase %s", label, phase_name(phase)));
+        end
+        rst_n_met_by_access(soc, kind == 0, toggle, STOP_AFTER, 3.0, 1'b1, label, phase);
+        if (phase != PHASE_COMPLETED) begin
+          fail($sformatf("bench: %s: stop after the transfer lands in phase %s", label, phase_name(phase)));
+        end
+      end
+    end
+  endtask
+
+  task automatic rst_n_stopped_sweep(input bit soc, input bit write, input int steps, input real step_ns);
+    int phase;
+    real offset_ns;
+    string label;
+    for (int p = 0; p < 4; p++) begin
+      rst_n_phase_steps[p] = 0;
+    end
+    for (int step = 0; step < steps; step++) begin
+      offset_ns = 0.13 + step * step_ns;
+      label = $sformatf("rst_n sweep, %s, %s, step %0d", source_name(soc), access_name(write), step);
+      rst_n_met_by_access(soc, write, 1'b1, STOP_AT, offset_ns, 1'b0, label, phase);
+    end
+    if (write) begin
+      label = $sformatf("rst_n_sweep_%s_write", soc ? "soc" : "hbm");
+    end else begin
+      label = $sformatf("rst_n_sweep_%s_read", soc ? "soc" : "hbm");
+    end
+    figure({label, "_synchronizer"}, rst_n_phase_steps[PHASE_SYNCHRONIZER]);
+    figure({label, "_acknowledge"}, rst_n_phase_steps[PHASE_ACKNOWLEDGE]);
+    figure({label, "_completing"}, rst_n_phase_steps[PHASE_COMPLETING]);
+    figure({label, "_completed"}, rst_n_phase_steps[PHASE_COMPLETED]);
+    for (int p = 0; p < 4; p++) begin
+      if (rst_n_phase_steps[p] == 0) begin
+        fail($sformatf("rst_n sweep, %s, %s: no step in phase %s, so it missed part of the transfer",
+                       source_name(soc), access_name(write), phase_name(p)));
+      end
+    end
+  endtask
+
+  // Power-on with pclk stopped from before both resets until after them,
+  // from random traffic on clk_soc, met by an access after its setup edge.
+  // clk_core must come up on clk_hbm before pclk starts, and the first
+  // accesses read reset values.
+  task automatic power_on_with_pclk_stopped(input int trial);
+    apb_outcome_t outcome;
+    logic [11:0] address;
+    logic [11:0] addresses [4];
+    logic [31:0] write_data;
+    logic [31:0] data;
+    bit write;
+    real offset_ns;
+    real lead_ns;
+    int refused;
+    int hbm_before;
+    int soc_before;
+    string label;
+
+    addresses = '{DROP_COUNT, CLEAN_COUNT, STATUS, LOG_STATUS};
+    label = $sformatf("power-on with pclk stopped, trial %0d", trial);
+    select_clock(1'b1);
+    hbm_before = hbm_pulses;
+    soc_before = soc_pulses;
+    keep_traffic(60, 10, 5, 0);
+    wait_steps(rand_range(20, 200));
+    if (soc_pulses == soc_before || hbm_pulses != hbm_before) begin
+      fail($sformatf("bench: %s: clk_core is not on clk_soc before the reset", label));
+    end
+
+    // this access takes the toggle to 1 after its setup edge
+    if (core_accesses % 2 != 0) begin
+      apb_read(STATUS, data);
+    end
+    write = trial % 2 == 0;
+    address = write ? CONTROL : addresses[rand_below(4)];
+    write_data = write ? 32'(rand_range(0, 7)) | 32'h8 : 32'h0;
+    offset_ns = rand_range(510, 5000) / 100.0;
+    lead_ns = rand_range(5, 30);
+    @(negedge pclk);
+    fork
+      apb_transfer(write, address, write_data, outcome);
+      begin
+        #(offset_ns);
+        pclk_run = 1'b0;
+        #(lead_ns);
+        assert_presetn();
+        power_on(1'b1);
+        core_period_ns = hbm_period_ns;
+        for (int i = 0; i < EARLY_READS; i++) begin
+          tx.send_uncredited();
+        end
+        hbm_before = hbm_pulses;
+        soc_before = soc_pulses;
+        #(300.0);
+        if (soc_pulses != soc_before || hbm_pulses - hbm_before < int'(150.0 / hbm_period_ns)) begin
+          fail($sformatf("%s: clk_core gave %0d clk_soc and %0d clk_hbm pulses in 300 ns after the reset, expected clk_hbm only",
+                         label, soc_pulses - soc_before, hbm_pulses - hbm_before));
+        end
+        restart_rise = pclk_rises + 1;
+        pclk_run = 1'b1;
+      end
+    join
+    if (outcome.completed && outcome.error === 1'b1 && outcome.data !== 32'h0) begin
+      fail($sformatf("%s: access to %h met by the resets fails with read data %h", label, address, outcome.data));
+    end
+    if (drops != EARLY_READS) begin
+      fail($sformatf("bench: %s: %0d reads dropped after the reset, expected %0d", label, drops, EARLY_READS));
+    end
+
+    // reset values after the restart
+    wait_first_access_cycle();
+    access_after_presetn(1'b0, CLOCK_SELECT, '0, 32'h0, {label, ": first access, CLOCK_SELECT"}, refused);
+    access_after_presetn(1'b0, ID, '0, ID_VALUE, {label, ": ID"}, refused);
+    access_after_presetn(1'b0, DROP_COUNT, '0, EARLY_READS, {label, ": DROP_COUNT"}, refused);
+    wait_clock_status(HBM_ON, 3000.0, {label, ": clock source"});
+    drain();
+    check_registers(label);
+  endtask
+
+  // pclk stopped through each reset
   task automatic run_presetn_stopped();
     power_on_and_wait();
     for (int i = 0; i < 30; i++) begin
@@ -2857,6 +3242,29 @@
 
     first_access_cases();
     presetn_write_sweep(100, 0.8);
+
+    // rst_n alone at both sources
+    rst_n_stopped_phases(1'b0, 1'b1);
+    select_clock(1'b1);
+    rst_n_stopped_phases(1'b1, 1'b1);
+
+    // power-on with pclk stopped, from clk_soc
+    for (int trial = 0; trial < 4; trial++) begin
+      power_on_with_pclk_stopped(trial);
+    end
+
+    // rst_n sweeps across a transfer
+    rst_n_stopped_sweep(1'b0, 1'b1, 56, 0.8);
+    select_clock(1'b1);
+    rst_n_stopped_sweep(1'b1, 1'b0, 28, 1.6);
+    select_clock(1'b0);
+
+    // Cut-off accesses at toggle 0, last so that the cases above keep their
+    // times and random draws.
+    rst_n_stopped_phases(1'b0, 1'b0);
+    select_clock(1'b1);
+    rst_n_stopped_phases(1'b1, 1'b0);
+    select_clock(1'b0);
     figure("presetn_stopped_end_ns", now_ns());
   endtask
 
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -27,3 +27,4 @@
 tb/bongora_rsd_tb.sv
 tb/rsd_tb_dispatch_check.sv
 tb/rsd_tb_ram_clock_check.sv
+tb/rsd_tb_acknowledge_check.sv
--- /dev/null
+++ b/tb/rsd_tb_acknowledge_check.sv
@@ -0,0 +1,29 @@
+// The bridge's acknowledge changes only after a clk_core cycle with
+// access_done or in the core half's reset. Unknown values before the first
+// reset are not judged.
+module rsd_tb_acknowledge_check (
+  input logic clk_core,
+  input logic core_rst_n,
+  input logic access_done,
+  input logic acknowledge_toggle
+);
+
+  import rsd_tb_code::*;
+
+  acknowledge_on_access_done: assert property (@(posedge clk_core)
+      !$isunknown($past({acknowledge_toggle, access_done, core_rst_n}))
+      && acknowledge_toggle !== $past(acknowledge_toggle)
+      |-> $past(access_done) || !$past(core_rst_n))
+    else fail("bridge acknowledge toggled without access_done or the core half's reset");
+
+endmodule
+
+// The design file's bench leaves this file out, since its runs must keep to
+// the design's ports.
+// rtl only: a netlist has no rsd_apb_bridge to bind to
+bind rsd_apb_bridge rsd_tb_acknowledge_check u_acknowledge_check (
+  .clk_core(clk_core),
+  .core_rst_n(core_rst_n),
+  .access_done(access_done),
+  .acknowledge_toggle(acknowledge_toggle)
+);
