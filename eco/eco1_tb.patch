diff -ruN a/tb/bongora_rsd_tb.sv b/tb/bongora_rsd_tb.sv
--- a/tb/bongora_rsd_tb.sv
+++ b/tb/bongora_rsd_tb.sv
@@ -1939,6 +1939,582 @@
     figure("low_rate_latency_cycles", sb.fast_latency_max);
   endtask
 
+  // APB master for transfers that a reset may cut off. It leaves the bus at
+  // once when apb_master_reset rises, also with pclk stopped, where the
+  // shared master above would wait for the next pclk edge.
+  typedef struct {
+    bit          completed;
+    logic        error;
+    logic [31:0] data;
+    int          waits;
+    int          answer_rise;
+    longint      answer_ps;
+  } apb_outcome_t;
+
+  int  pclk_rises = 0;
+  int  restart_rise;
+  bit  apb_master_reset = 1'b0;
+
+  always @(posedge pclk) begin
+    pclk_rises++;
+  end
+
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                              output apb_outcome_t outcome);
+    outcome.completed = 1'b0;
+    outcome.error = 1'b0;
+    outcome.data = '0;
+    outcome.waits = 0;
+    outcome.answer_rise = 0;
+    outcome.answer_ps = 0;
+    if (pclk !== 1'b0 && !apb_master_reset) begin
+      @(negedge pclk or posedge apb_master_reset);
+    end
+    if (apb_master_reset) begin
+      return;
+    end
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write_data;
+    @(negedge pclk or posedge apb_master_reset);
+    if (!apb_master_reset) begin
+      apb_penable = 1'b1;
+    end
+    while (!outcome.completed && !apb_master_reset) begin
+      #(pclk_period_ns / 2.0 - 1.0);
+      if (apb_master_reset) begin
+        break;
+      end
+      if (apb_pready === 1'b1) begin
+        outcome.completed = 1'b1;
+        outcome.error = apb_pslverr;
+        outcome.data = apb_prdata;
+        outcome.answer_rise = pclk_rises + 1;
+        outcome.answer_ps = now_ps() + 1000;
+        if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
+          fail($sformatf("APB access to %h ends with pslverr %b prdata %h", address, apb_pslverr, apb_prdata));
+        end
+      end else begin
+        if (apb_pready !== 1'b0) begin
+          fail($sformatf("apb_pready unknown in an access to %h", address));
+        end
+        outcome.waits++;
+        if (outcome.waits > apb_wait_limit) begin
+          fail($sformatf("APB access to %h never completes", address));
+          break;
+        end
+        @(negedge pclk or posedge apb_master_reset);
+      end
+    end
+    if (outcome.completed && !apb_master_reset) begin
+      @(negedge pclk or posedge apb_master_reset);
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // the APB master is reset with presetn and drops the bus at once
+  task automatic assert_presetn();
+    presetn = 1'b0;
+    apb_master_reset = 1'b1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // presetn alone with pclk stopped around it
+  // The APB outputs must hold while pclk is stopped. restart_rise numbers the
+  // first pclk edge after the restart.
+  task automatic presetn_with_pclk_stopped(input real before_ns, input real length_ns, input real after_ns);
+    logic [33:0] outputs;
+    pclk_run = 1'b0;
+    #(before_ns);
+    assert_presetn();
+    #(1.0);
+    outputs = {apb_pready, apb_pslverr, apb_prdata};
+    #(length_ns - 1.0);
+    presetn = 1'b1;
+    #(after_ns);
+    if ({apb_pready, apb_pslverr, apb_prdata} !== outputs) begin
+      fail($sformatf("APB outputs change while pclk is stopped: pready %b pslverr %b prdata %h, were %b %b %h",
+                     apb_pready, apb_pslverr, apb_prdata, outputs[33], outputs[32], outputs[31:0]));
+    end
+    restart_rise = pclk_rises + 1;
+    pclk_run = 1'b1;
+  endtask
+
+  // presetn alone with pclk running, released in a low phase
+  task automatic presetn_with_pclk_running();
+    align_to_pclk_low();
+    assert_presetn();
+    #(APB_RESET_NS);
+    align_to_pclk_low();
+    presetn = 1'b1;
+    restart_rise = pclk_rises + 1;
+  endtask
+
+  // The first two pclk edges apply the reset, so the first access may start
+  // in the cycle after the second.
+  task automatic wait_first_access_cycle();
+    wait (pclk_rises >= restart_rise);
+    #(1.0);
+    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("apb_pready %b apb_pslverr %b after the first pclk edge of the reset", apb_pready, apb_pslverr));
+    end
+    wait (pclk_rises >= restart_rise + 1);
+    #(1.0);
+    apb_master_reset = 1'b0;
+  endtask
+
+  // Core-domain accesses may fail with pslverr and read data 0 until the
+  // bridge has seen the reset end, but not from the seventh pclk edge on.
+  // Registers below 0x100 answer at once.
+  task automatic access_after_presetn(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                                      input logic [31:0] expected, input string what, output int refused);
+    apb_outcome_t outcome;
+    refused = 0;
+    do begin
+      apb_transfer(write, address, write_data, outcome);
+      if (!outcome.completed) begin
+        fail($sformatf("%s: access to %h cut off", what, address));
+        return;
+      end
+      if (address < 12'h100 && outcome.waits != 0) begin
+        fail($sformatf("%s: access to %h takes %0d wait states", what, address, outcome.waits));
+      end
+      if (outcome.error === 1'b1) begin
+        refused++;
+        if (address < 12'h100) begin
+          fail($sformatf("%s: access to %h fails with pslverr", what, address));
+        end
+        if (!write && outcome.data !== 32'h0) begin
+          fail($sformatf("%s: failed read of %h returns %h", what, address, outcome.data));
+        end
+        if (outcome.answer_rise - restart_rise >= 6) begin
+          fail($sformatf("%s: access to %h fails with pslverr at pclk edge %0d after the reset", what, address,
+                         outcome.answer_rise - restart_rise + 1));
+        end
+      end else if (!write && outcome.data !== expected) begin
+        fail($sformatf("%s (%h) reads %h, expected %h", what, address, outcome.data, expected));
+      end
+    end while (outcome.error === 1'b1 && refused < 8);
+  endtask
+
+  // clean releases by the time of their rising edge
+  longint clean_release_ps [$];
+  bit     clean_recording = 1'b0;
+
+  always @(step_done) begin
+    if (clean_recording && rel_valid === 1'b1 && rel_status === 2'd0) begin
+      clean_release_ps.push_back(edge_ps);
+    end
+  end
+
+  function automatic int clean_releases_from(longint time_ps);
+    int count;
+    count = 0;
+    foreach (clean_release_ps[i]) begin
+      if (clean_release_ps[i] >= time_ps) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // The last core access before presetn clears the counters, with both bridge
+  // toggles at 1 and pclk stopped around presetn. A clear taken again when
+  // the bridge leaves reset loses the releases counted since.
+  task automatic stopped_pclk_clear(input int ahead, input int during, input string what);
+    int released_at_presetn;
+    pulse_presetn();
+    apb_write(CONTROL, 32'hF);
+    sb.clear_counts();
+    sb.clear_log();
+    drops = 0;
+    overflow = 1'b0;
+    for (int i = 0; i < ahead - 1; i++) begin
+      tx.send_fast(rand_below(2));
+    end
+    tx.send_uncorrectable();
+    drain();
+    for (int i = 0; i < during; i++) begin
+      tx.send_fast(0);
+    end
+    if (during > 0) begin
+      wait_released(sb.released + 10);
+    end
+    released_at_presetn = sb.released;
+    presetn_with_pclk_stopped(20.0, APB_RESET_NS, 20.0);
+    apb_master_reset = 1'b0;
+    if (during > 0 && sb.released == released_at_presetn) begin
+      fail("bench: nothing was released while pclk was stopped");
+    end
+    drain();
+    repeat (APB_SETTLE_CYCLES) @(negedge pclk);
+    check_registers(what);
+  endtask
+
+  // the first access after presetn, with pclk running and stopped
+  task automatic first_access_cases();
+    logic [31:0] pin_word;
+    logic [31:0] count;
+    int refused;
+    int refusals;
+    apb_outcome_t outcome;
+
+    refusals = 0;
+    for (int stopped = 0; stopped < 2; stopped++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        for (int i = 0; i < 12; i++) begin
+          tx.send_fast(rand_below(2));
+        end
+        drain();
+        pin_word = 32'h0;
+        for (int b = 0; b < 4; b++) begin
+          pin_word[8*b +: 8] = sb.pin_count[b] > 255 ? 8'hFF : 8'(sb.pin_count[b]);
+        end
+        count = sb.status_count[0];
+        if (stopped) begin
+          align_to_pclk_low();
+          presetn_with_pclk_stopped(20.0, APB_RESET_NS, 20.0);
+        end else begin
+          presetn_with_pclk_running();
+        end
+        wait_first_access_cycle();
+        case (kind)
+          0: begin
+            access_after_presetn(1'b0, ID, '0, ID_VALUE, "first access after presetn", refused);
+            access_after_presetn(1'b0, CLOCK_SELECT, '0, 32'h0, "second access after presetn", refused);
+          end
+          1: begin
+            access_after_presetn(1'b0, PIN_ERRORS, '0, pin_word, "first access after presetn", refused);
+            refusals += refused;
+          end
+          2: begin
+            access_after_presetn(1'b0, CLEAN_COUNT, '0, count, "first access after presetn", refused);
+            refusals += refused;
+          end
+          default: begin
+            // a refused clear must not act
+            apb_transfer(1'b1, CONTROL, 32'h1, outcome);
+            if (!outcome.completed) begin
+              fail("first access after presetn: clear cut off");
+            end
+            if (outcome.error !== 1'b1) begin
+              sb.clear_classes();
+            end else begin
+              refusals++;
+              if (outcome.answer_rise - restart_rise >= 6) begin
+                fail("first access after presetn: clear fails with pslverr after six pclk cycles");
+              end
+            end
+            access_after_presetn(1'b0, CLEAN_COUNT, '0, sb.status_count[0],
+                                 $sformatf("read after a clear that %s", outcome.error ? "failed" : "succeeded"),
+                                 refused);
+          end
+        endcase
+        check_registers($sformatf("first access after presetn, pclk %s, case %0d",
+                                  stopped ? "stopped" : "running", kind));
+      end
+    end
+    figure("first_access_refusals", refusals);
+  endtask
+
+  // presetn with pclk stopped, met by a core-domain write
+  // Each step clears the class counters under clean traffic, and CLEAN_COUNT
+  // tells whether the clear was taken and when. presetn falls at offset_ns
+  // after the setup phase is driven, or, with from_core_edge, delta_ps from
+  // the first clk_core edge after the setup edge.
+  int          clear_taken_steps;
+  int          clear_untaken_steps;
+  int          clear_completed_steps;
+  int          clear_same_edge_steps;
+  logic [11:0] readback_address;
+  logic [31:0] readback_value;
+
+  task automatic clear_met_by_presetn(input bit from_core_edge, input real offset_ns, input int delta_ps,
+                                      input string label);
+    apb_outcome_t outcome;
+    logic [31:0] count;
+    int count_before;
+    int recorded;
+    int refused;
+    int early;
+    int late;
+    int sent;
+    bit same_edge;
+    real wait_ns;
+    longint core_ps;
+    longint setup_ps;
+    longint setup_edge_ps;
+    longint core_edge_ps;
+    longint reset_ps;
+    longint limit_ps;
+
+    core_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
+    pulse_presetn();
+    if (sb.status_count[0] == 0) begin
+      tx.send_clean();
+      drain();
+    end
+    count_before = sb.status_count[0];
+    clean_release_ps.delete();
+    clean_recording = 1'b1;
+    sent = int'((offset_ns + 260.0) / (3.0 * core_period_ns));
+    for (int i = 0; i < sent; i++) begin
+      tx.send_clean(2);
+    end
+    wait_steps(20);
+
+    @(negedge pclk);
+    setup_ps = now_ps();
+    setup_edge_ps = setup_ps + longint'($rtoi(pclk_period_ns * 500.0 + 0.5));
+    core_edge_ps = -1;
+    fork
+      apb_transfer(1'b1, CONTROL, 32'h1, outcome);
+      begin
+        // the clk_core edge that first samples a toggle launched at the setup edge
+        @(posedge pclk or posedge apb_master_reset);
+        if (!apb_master_reset) begin
+          #(0.001);
+          core_edge_ps = edge_ps > now_ps() - 4 ? -1 : edge_ps + core_ps;
+        end
+      end
+      begin
+        if (from_core_edge) begin
+          @(posedge pclk);
+          #(0.002);
+          if (core_edge_ps > 0 && core_edge_ps + delta_ps > now_ps()) begin
+            wait_ns = real'(core_edge_ps + delta_ps - now_ps()) / 1000.0;
+            #(wait_ns);
+          end
+        end else begin
+          #(offset_ns);
+        end
+        reset_ps = now_ps();
+        presetn_with_pclk_stopped(0.0, APB_RESET_NS, 20.0);
+      end
+    join
+    wait_first_access_cycle();
+    access_after_presetn(1'b0, readback_address, '0, readback_value, {label, ": read-back"}, refused);
+    drain();
+    clean_recording = 1'b0;
+    apb_read(CLEAN_COUNT, count);
+
+    // never taken, or taken once between the setup edge and the reset reaching the core half
+    recorded = clean_release_ps.size();
+    limit_ps = reset_ps + 8 * core_ps;
+    if (outcome.completed && outcome.answer_ps < limit_ps) begin
+      limit_ps = outcome.answer_ps;
+    end
+    early = clean_releases_from(setup_edge_ps);
+    late = clean_releases_from(limit_ps);
+    same_edge = core_edge_ps > 0 && reset_ps > setup_edge_ps && reset_ps < core_edge_ps;
+    if (same_edge) begin
+      clear_same_edge_steps++;
+    end
+    if (count == count_before + recorded) begin
+      clear_untaken_steps++;
+      if (outcome.completed) begin
+        fail($sformatf("%s: the write completed but CLEAN_COUNT %0d shows no clear", label, count));
+      end
+    end else begin
+      clear_taken_steps++;
+      if (reset_ps < setup_edge_ps) begin
+        fail($sformatf("%s, presetn before the setup edge: clear taken, CLEAN_COUNT %0d of %0d", label, count,
+                       count_before + recorded));
+      end else if (same_edge) begin
+        // the request toggle and the reset reach the core half together
+        fail($sformatf("%s, presetn %0d ps after the setup edge and %0d ps before the next clk_core edge: clear taken, CLEAN_COUNT %0d of %0d",
+                       label, reset_ps - setup_edge_ps, core_edge_ps - reset_ps, count, count_before + recorded));
+      end else if (count < late || count > early) begin
+        fail($sformatf("%s: CLEAN_COUNT %0d, expected %0d (not taken) or %0d to %0d (taken once)", label, count,
+                       count_before + recorded, late, early));
+      end
+    end
+    if (outcome.completed) begin
+      clear_completed_steps++;
+    end
+    sb.status_count[0] = count;
+    if (count != count_before + recorded) begin
+      for (int s = 1; s < 4; s++) begin
+        sb.status_count[s] = 0;
+      end
+    end
+    apb_expect(PIN_COUNT, sb.status_count[1], {label, ": PIN_COUNT"});
+  endtask
+
+  task automatic presetn_write_sweep(input int steps, input real step_ns);
+    int deltas [8];
+
+    // a pin counter that the clean traffic of the sweep leaves alone
+    for (int i = 0; i < 20; i++) begin
+      tx.send(pin_error(5, rand_nonzero_byte(), rand_nonzero_byte()));
+    end
+    drain();
+    readback_address = PIN_ERRORS + 12'h4;
+    for (int b = 0; b < 4; b++) begin
+      readback_value[8*b +: 8] = sb.pin_count[4 + b] > 255 ? 8'hFF : 8'(sb.pin_count[4 + b]);
+    end
+
+    clear_taken_steps = 0;
+    clear_untaken_steps = 0;
+    clear_completed_steps = 0;
+    clear_same_edge_steps = 0;
+    for (int step = 0; step < steps; step++) begin
+      clear_met_by_presetn(1'b0, 0.37 + step * step_ns, 0,
+                           $sformatf("sweep step %0d, presetn at %0.2f ns", step, 0.37 + step * step_ns));
+    end
+    figure("sweep_steps_taken", clear_taken_steps);
+    figure("sweep_steps_not_taken", clear_untaken_steps);
+    figure("sweep_steps_completed", clear_completed_steps);
+    if (clear_taken_steps == 0 || clear_untaken_steps == 0 || clear_completed_steps == 0) begin
+      fail($sformatf("sweep: %0d steps taken, %0d not taken, %0d completed, so it missed part of the transfer",
+                     clear_taken_steps, clear_untaken_steps, clear_completed_steps));
+    end
+
+    // presetn just before and just after the clk_core edge that first samples the toggle
+    deltas = '{-300, -100, -20, -5, 5, 20, 100, 300};
+    clear_same_edge_steps = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      clear_met_by_presetn(1'b1, 0.0, deltas[trial % 8],
+                           $sformatf("core edge trial %0d, presetn %0d ps from the edge", trial, deltas[trial % 8]));
+    end
+    figure("core_edge_trials_same_edge", clear_same_edge_steps);
+    if (clear_same_edge_steps == 0) begin
+      fail("core edge trials: presetn never fell between the setup edge and the next clk_core edge");
+    end
+    check_registers("presetn sweep");
+  endtask
+
+  // presetn alone with pclk stopped around it
+  task automatic run_presetn_stopped();
+    power_on_and_wait();
+    for (int i = 0; i < 30; i++) begin
+      tx.send_fast(rand_below(2));
+    end
+    drain();
+
+    // the clear as the last access, then 25 releases
+    stopped_pclk_clear(25, 0, "presetn with pclk stopped, 25 releases after the last clear");
+
+    // releases during the reset too
+    stopped_pclk_clear(40, 80, "presetn with pclk stopped under traffic");
+
+    first_access_cases();
+    presetn_write_sweep(100, 0.8);
+    figure("presetn_stopped_end_ns", now_ns());
+  endtask
+
+  // both resets at their minimum lengths, overlapping, from a random state
+  task automatic reset_pair(input int order, input bit stopped, output longint pair_end_ps);
+    real rst_fall_ns;
+    real presetn_fall_ns;
+    real first_ns;
+    int lead_ns;
+
+    // the two never move in opposite directions within 10 ns of each other
+    case (order)
+      0: begin
+        presetn_fall_ns = 0.0;
+        rst_fall_ns = rand_range(10, 40);
+      end
+      1: begin
+        rst_fall_ns = 0.0;
+        presetn_fall_ns = rand_range(20, 140);
+      end
+      default: begin
+        rst_fall_ns = 0.0;
+        presetn_fall_ns = rand_range(160, 190);
+      end
+    endcase
+    lead_ns = stopped ? 20 : 0;
+    first_ns = presetn_fall_ns - lead_ns < rst_fall_ns ? presetn_fall_ns - lead_ns : rst_fall_ns;
+    fork
+      begin
+        #(rst_fall_ns - first_ns);
+        assert_rst_n();
+        tx.queue.delete();
+        #(RESET_NS);
+        release_rst_n();
+      end
+      begin
+        #(presetn_fall_ns - first_ns);
+        assert_presetn();
+        #(APB_RESET_NS);
+        presetn = 1'b1;
+      end
+      if (stopped) begin
+        #(presetn_fall_ns - lead_ns - first_ns);
+        pclk_run = 1'b0;
+        #(lead_ns + APB_RESET_NS + lead_ns);
+        pclk_run = 1'b1;
+      end
+    join
+    pair_end_ps = now_ps();
+  endtask
+
+  task automatic run_reset_pairs();
+    apb_outcome_t outcome;
+    logic [11:0] address;
+    logic [31:0] data;
+    bit write;
+    int order;
+    bit stopped;
+    real offset_ns;
+    longint pair_end_ps;
+    logic [11:0] addresses [8];
+
+    addresses = '{ID, CLOCK_SELECT, STATUS, DROP_COUNT, CLEAN_COUNT, PIN_ERRORS + 12'h8, LOG_STATUS, LOG_DATA + 12'h10};
+    power_on_and_wait();
+    for (int trial = 0; trial < 12; trial++) begin
+      order = trial % 3;
+      stopped = (trial / 3) % 2;
+      if (rand_below(2) == 1) begin
+        select_clock(1'b1);
+      end
+      keep_traffic(60, 10, 5, 0);
+      wait_steps(rand_range(20, 200));
+
+      // a random access, met by the resets at a random point
+      write = rand_below(3) == 0;
+      address = write ? CONTROL : addresses[rand_below(8)];
+      data = write ? 32'(rand_range(1, 15)) : 32'h0;
+      offset_ns = rand_range(0, 5000) / 100.0;
+      @(negedge pclk);
+      fork
+        apb_transfer(write, address, data, outcome);
+        begin
+          #(offset_ns);
+          reset_pair(order, stopped, pair_end_ps);
+        end
+      join
+      if (outcome.completed && outcome.error === 1'b1 && outcome.data !== 32'h0) begin
+        fail($sformatf("trial %0d: access to %h met by the resets fails with read data %h", trial, address, outcome.data));
+      end
+      apb_master_reset = 1'b0;
+      repeat (APB_SETTLE_CYCLES) @(negedge pclk);
+
+      // reset values, and every credit back
+      core_period_ns = hbm_period_ns;
+      apb_expect(CLOCK_SELECT, 32'h0, $sformatf("trial %0d (order %0d, pclk %s): CLOCK_SELECT after both resets",
+                                             trial, order, stopped ? "stopped" : "running"));
+      wait_clock_status(HBM_ON, 3000.0, $sformatf("trial %0d: clock after both resets", trial));
+      apb_expect(ID, ID_VALUE, "ID after both resets");
+      apb_core_retry(1'b0, STATUS, '0, data);
+      drain();
+      check_registers($sformatf("trial %0d (order %0d, pclk %s): reset values", trial, order,
+                                stopped ? "stopped" : "running"));
+    end
+    for (int i = 0; i < 40; i++) begin
+      tx.send_fast(rand_below(2));
+    end
+    drain();
+    check_registers("reset pairs, counted after the last");
+    figure("reset_pairs_end_ns", now_ns());
+  endtask
+
   initial begin
     real period;
     $timeformat(-9, 3, " ns", 0);
@@ -2052,6 +2628,10 @@
       run_apb();
     end else if (test_name == "low") begin
       run_low();
+    end else if (test_name == "presetn_stopped") begin
+      run_presetn_stopped();
+    end else if (test_name == "reset_pairs") begin
+      run_reset_pairs();
     end else begin
       fail($sformatf("no run named %s", test_name));
     end
