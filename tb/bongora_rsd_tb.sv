module bongora_rsd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsd_tb_code::*;
  import rsd_tb_scoreboard::*;
  import rsd_tb_traffic::*;

  localparam int ENTRIES = 128;
  localparam real RESET_NS = 200.0;
  localparam real APB_RESET_NS = 50.0;
  localparam real READ_RETURN_NS = 150.0;

  // core-domain registers answer four to six pclk cycles after presetn
  localparam int APB_SETTLE_CYCLES = 8;

  // two edges through the core reset synchronizer, then four
  localparam int FIRST_CREDIT_EDGE = 6;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLOCK_SELECT = 12'h004;
  localparam logic [11:0] CLOCK_STATUS = 12'h008;
  localparam logic [11:0] CONTROL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] DROP_COUNT = 12'h108;
  localparam logic [11:0] CLEAN_COUNT = 12'h110;
  localparam logic [11:0] PIN_COUNT = 12'h114;
  localparam logic [11:0] SYMBOL_COUNT = 12'h118;
  localparam logic [11:0] UNCORRECTABLE_COUNT = 12'h11C;
  localparam logic [11:0] PIN_ERRORS = 12'h140;
  localparam logic [11:0] LOG_STATUS = 12'h180;
  localparam logic [11:0] LOG_DATA = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5253_0001;

  localparam logic [3:0] HBM_ON = 4'b0001;
  localparam logic [3:0] SOC_ON = 4'b0010;
  localparam logic [3:0] PENDING = 4'b0100;
  localparam logic [3:0] CORE_IN_RESET = 4'b1000;

  // run settings
  string test_name;
  int seed;
  real hbm_period_ns;
  real soc_period_ns;
  real pclk_period_ns;
  real scan_period_ns;
  real watchdog_ns;

  // clocks
  logic   hbm_run = 1'b0;
  logic   soc_run = 1'b0;
  logic   pclk_run = 1'b0;
  logic   scan_run = 1'b0;
  logic   clk_hbm;
  logic   clk_soc;
  logic   pclk;
  logic   scan_clk;
  longint hbm_rise_ps;
  longint hbm_fall_ps;
  longint soc_rise_ps;
  longint soc_fall_ps;

  rsd_tb_clock u_hbm_clock (
    .period_ns(hbm_period_ns),
    .run(hbm_run),
    .clk(clk_hbm),
    .rise_ps(hbm_rise_ps),
    .fall_ps(hbm_fall_ps)
  );

  rsd_tb_clock u_soc_clock (
    .period_ns(soc_period_ns),
    .run(soc_run),
    .clk(clk_soc),
    .rise_ps(soc_rise_ps),
    .fall_ps(soc_fall_ps)
  );

  rsd_tb_clock u_pclk_clock (
    .period_ns(pclk_period_ns),
    .run(pclk_run),
    .clk(pclk),
    .rise_ps(),
    .fall_ps()
  );

  rsd_tb_clock u_scan_clock (
    .period_ns(scan_period_ns),
    .run(scan_run),
    .clk(scan_clk),
    .rise_ps(),
    .fall_ps()
  );

  // design
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          clk_core_out;
  logic          rd_valid;
  logic [11:0]   rd_tag;
  logic [575:0]  rd_data;
  logic          rel_valid;
  logic [11:0]   rel_tag;
  logic [1:0]    rel_status;
  logic [511:0]  rel_data;
  logic          sch_credit;
  logic          sch_reread_valid;
  logic [11:0]   sch_reread_tag;
  logic          sch_reread_ready;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  bongora_rsd dut (
    .clk_hbm(clk_hbm),
    .clk_soc(clk_soc),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_core_out(clk_core_out),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_status(rel_status),
    .rel_data(rel_data),
    .sch_credit(sch_credit),
    .sch_reread_valid(sch_reread_valid),
    .sch_reread_tag(sch_reread_tag),
    .sch_reread_ready(sch_reread_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk_core phases
  logic   monitor_enable = 1'b0;
  longint phase_limit_ps;
  longint min_phase_ps;
  int     hbm_pulses;
  int     soc_pulses;

  rsd_tb_phase_monitor u_phase_monitor (
    .clk_core_out(clk_core_out),
    .enable(monitor_enable),
    .limit_ps(phase_limit_ps),
    .hbm_rise_ps(hbm_rise_ps),
    .hbm_fall_ps(hbm_fall_ps),
    .soc_rise_ps(soc_rise_ps),
    .soc_fall_ps(soc_fall_ps),
    .min_phase_ps(min_phase_ps),
    .hbm_pulses(hbm_pulses),
    .soc_pulses(soc_pulses)
  );

  // read into a variable first: one simulator takes $realtime in an
  // expression as whole time units
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($rtoi(now_ns() * 1000.0 + 0.5));
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // core side: scheduler, memory and scoreboard
  scoreboard   sb;
  traffic      tx;
  read_t       flight [$];
  event        step_done;
  bit          engine_on = 1'b0;
  int          cycle;
  longint      edge_ps;
  longint      rst_fall_ps;
  longint      rst_rise_ps;
  int          edges_since_rise;
  logic [2:0]  scheduler_sync;
  bit          scheduler_late;
  int          held;
  int          inflight;
  int          ingress_credits;
  int          credits_since_reset;
  int          epoch;
  bit          channel_in_reset;
  int          last_issue_cycle;
  int          drops;
  bit          overflow;
  int          discarded;
  int          stale_accepted;
  int          stale_released;
  bit          excess_allowed;
  bit          excess_seen;
  int          reread_mode;
  int          reread_percent;
  bit          reread_waiting;
  logic [11:0] reread_waiting_tag;
  longint      release_edge_ps;
  int          reset_cycles;

  function automatic bit rst_low_at(longint time_ps);
    if (rst_fall_ps < 0) begin
      return 1'b0;
    end
    if (rst_rise_ps > rst_fall_ps) begin
      return time_ps > rst_fall_ps && time_ps < rst_rise_ps;
    end
    return time_ps > rst_fall_ps;
  endfunction

  function automatic bit scheduler_ready();
    return scheduler_late ? scheduler_sync[2] : scheduler_sync[1];
  endfunction

  always @(posedge clk_core_out) begin
    cycle++;
    edge_ps = now_ps();
    if (rst_n === 1'b1) begin
      if (edges_since_rise < 1000000) begin
        edges_since_rise++;
      end
    end else begin
      edges_since_rise = 0;
    end
  end

  // The functional constraints bound the scan ports like crossings, which
  // holds only while scan_en and test_mode stay low.
  functional_use: assert property (@(posedge clk_core_out) scan_en === 1'b0 && test_mode === 1'b0);

  // the scheduler's own reset, released 0 or 1 cycle after the decoder's
  always @(posedge clk_core_out or negedge rst_n) begin
    if (!rst_n) begin
      scheduler_sync <= 3'b000;
    end else begin
      scheduler_sync <= {scheduler_sync[1:0], 1'b1};
    end
  end

  // Outputs are sampled and inputs driven at the falling edge, half a cycle
  // from the edges that launch and capture them, so no zero-delay race.
  always @(negedge clk_core_out) begin
    if (engine_on) begin
      core_step();
      -> step_done;
    end
  end

  function automatic void core_step();
    bit quiet;
    bit unsure;
    bit credit;
    bit ready;
    bit judged;
    read_t item;
    int owed;
    int due;
    int released_epoch;

    unsure = (edge_ps == rst_fall_ps) || (edge_ps == rst_rise_ps);
    quiet = rst_low_at(edge_ps) && !unsure;
    if (quiet) begin
      reset_cycles++;
    end

    // known control outputs
    if (!unsure && ($isunknown(rel_valid) || $isunknown(sch_credit) || $isunknown(sch_reread_valid))) begin
      fail($sformatf("control output unknown: rel_valid %b sch_credit %b sch_reread_valid %b",
                     rel_valid, sch_credit, sch_reread_valid));
    end

    // nothing leaves while the core is in reset
    if (quiet) begin
      if (rel_valid !== 1'b0) begin
        fail("rel_valid high while rst_n is asserted");
      end
      if (sch_credit !== 1'b0) begin
        fail("sch_credit high while rst_n is asserted");
      end
      if (sch_reread_valid !== 1'b0) begin
        fail("sch_reread_valid high while rst_n is asserted");
      end
    end

    // release
    if (rel_valid === 1'b1 && !quiet) begin
      released_epoch = sb.check_release(rel_tag, rel_status, rel_data, cycle);
      release_edge_ps = edge_ps;
      if (released_epoch >= 0 && released_epoch != epoch) begin
        stale_released++;
        if (!excess_allowed) begin
          fail($sformatf("tag %h released, but it was read before the last reset", rel_tag));
        end
      end
    end

    // re-read requests hold until taken
    case (reread_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = rand_below(100) < reread_percent;
    endcase
    if (reread_waiting && !quiet && rst_n === 1'b1) begin
      if (sch_reread_valid !== 1'b1) begin
        fail($sformatf("re-read of tag %h withdrawn before it was taken", reread_waiting_tag));
      end else if (sch_reread_tag !== reread_waiting_tag) begin
        fail($sformatf("re-read tag changed from %h to %h before it was taken", reread_waiting_tag, sch_reread_tag));
      end
    end
    reread_waiting = 1'b0;
    if (sch_reread_valid === 1'b1 && !quiet) begin
      if (ready) begin
        sb.check_reread(sch_reread_tag);
      end else begin
        reread_waiting = 1'b1;
        reread_waiting_tag = sch_reread_tag;
      end
    end
    sch_reread_ready = ready;

    credit = sch_credit === 1'b1 && !quiet;

    // channel reset: the scheduler, the controller and the buffer start over
    if (rst_n !== 1'b1) begin
      if (!channel_in_reset) begin
        channel_in_reset = 1'b1;
        epoch++;
      end
      sb.reset();
      held = 0;
      inflight = 0;
      ingress_credits = 0;
      credits_since_reset = 0;
      drops = 0;
      overflow = 1'b0;
      reread_waiting = 1'b0;
      credit = 1'b0;
    end else begin
      channel_in_reset = 1'b0;
    end

    // scheduler issues against a credit held before this cycle
    if (rst_n === 1'b1 && scheduler_ready() && tx.queue.size() > 0) begin
      if (tx.queue[0].on_credit ? credit :
          (cycle - last_issue_cycle > tx.queue[0].gap && (tx.queue[0].uncredited || held > 0))) begin
        item = tx.queue.pop_front();
        if (!item.uncredited) begin
          held--;
          inflight++;
        end
        item.epoch = epoch;
        item.return_cycle = cycle + item.delay;
        last_issue_cycle = cycle;
        flight.push_back(item);
      end
    end

    // memory returns the read due first, one a cycle
    rd_valid = 1'b0;
    due = -1;
    foreach (flight[i]) begin
      if (flight[i].return_cycle <= cycle && (due < 0 || flight[i].return_cycle < flight[due].return_cycle)) begin
        due = i;
      end
    end
    if (due >= 0) begin
      item = flight[due];
      flight.delete(due);
      rd_valid = 1'b1;
      rd_tag = item.tag;
      rd_data = item.received;
      if (item.epoch == epoch && !item.uncredited && !channel_in_reset) begin
        inflight--;
      end
      judged = rst_n === 1'b1 && edges_since_rise >= 2;
      if (!judged) begin
        discarded++;
      end else if (ingress_credits > 0) begin
        ingress_credits--;
        sb.accept(item, cycle);
        if (item.epoch != epoch || item.uncredited) begin
          stale_accepted++;
        end
      end else begin
        drops++;
        overflow = 1'b1;
      end
    end

    // a credit in this cycle counts from the next
    if (credit) begin
      if (credits_since_reset == 0 && edges_since_rise != FIRST_CREDIT_EDGE) begin
        fail($sformatf("first credit after the reset follows rising edge %0d, not %0d",
                       edges_since_rise, FIRST_CREDIT_EDGE));
      end
      credits_since_reset++;
      ingress_credits++;
      if (scheduler_ready()) begin
        held++;
      end else begin
        fail("credit returned before the scheduler left its reset");
      end
    end

    // credits held + reads in flight + entries occupied + credits owed = 128
    if (rst_n === 1'b1 && scheduler_ready()) begin
      owed = ENTRIES - held - inflight - sb.occupied();
      if (owed < 0) begin
        if (excess_allowed) begin
          excess_seen = 1'b1;
        end else begin
          fail($sformatf("credits held %0d, reads in flight %0d and entries occupied %0d exceed %0d",
                         held, inflight, sb.occupied(), ENTRIES));
        end
      end
    end
  endfunction

  task automatic wait_steps(int count);
    repeat (count) begin
      @(step_done);
    end
  endtask


  // stops when everything sent is released and every credit is back
  task automatic drain(int limit = 20000, int credits = ENTRIES);
    int waited;
    waited = 0;
    while ((tx.queue.size() > 0 || flight.size() > 0 || sb.occupied() > 0 ||
            sb.rereads.size() > 0 || held != credits) && waited < limit) begin
      wait_steps(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d to send, %0d in flight, %0d outstanding, %0d re-reads owed, %0d credits held",
                     tx.queue.size(), flight.size(), sb.occupied(), sb.rereads.size(), held));
    end
    wait_steps(16);
    if (held != credits) begin
      fail($sformatf("%0d credits held after draining, expected %0d", held, credits));
    end
  endtask

  task automatic wait_credits();
    drain(2000);
  endtask

  task automatic wait_released(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (sb.released < count && waited < limit) begin
      wait_steps(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("only %0d of %0d codewords released", sb.released, count));
    end
  endtask

  // APB master: driven at the falling edge, pready sampled 1 ns before the rising edge
  int apb_wait_limit;
  bit apb_aborted;
  int apb_core_waits_max;

  // One process runs every access, so the access code exists once.
  bit          apb_pending = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_strict;
  bit          apb_request_compare;
  logic [31:0] apb_request_expected;
  string       apb_request_label;
  logic [31:0] apb_reply_data;
  logic        apb_reply_error;
  int          apb_reply_waits;

  initial begin
    bit done;
    forever begin
      wait (apb_pending === 1'b1);
      if (pclk !== 1'b0) begin
        @(negedge pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_reply_waits = 0;
      apb_reply_data = '0;
      apb_reply_error = 1'b0;
      apb_aborted = 1'b0;
      done = 1'b0;
      while (!done) begin
        #(pclk_period_ns / 2.0 - 1.0);
        if (presetn !== 1'b1) begin
          apb_aborted = 1'b1;
          done = 1'b1;
        end else if (apb_pready === 1'b1) begin
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr;
          done = 1'b1;
          if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
            fail($sformatf("APB access to %h ends with pslverr %b prdata %h", apb_request_address,
                           apb_pslverr, apb_prdata));
          end
        end else begin
          if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready unknown in an access to %h", apb_request_address));
          end
          apb_reply_waits++;
          if (apb_reply_waits > apb_wait_limit) begin
            fail($sformatf("APB access to %h never completes", apb_request_address));
            apb_aborted = 1'b1;
            done = 1'b1;
          end
        end
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_request_address >= 12'h100 && apb_reply_waits > apb_core_waits_max) begin
        apb_core_waits_max = apb_reply_waits;
      end

      // ordinary accesses must succeed, and the pclk registers take no wait state
      if (apb_request_strict) begin
        if (apb_reply_error !== 1'b0) begin
          fail($sformatf("%s of %h fails with pslverr", apb_request_write ? "write" : "read", apb_request_address));
        end
        if (apb_request_address < 12'h100 && apb_reply_waits != 0) begin
          fail($sformatf("access to %h takes %0d wait states", apb_request_address, apb_reply_waits));
        end
      end
      if (apb_request_compare && apb_reply_data !== apb_request_expected) begin
        fail($sformatf("%s (%h) reads %h, expected %h", apb_request_label, apb_request_address,
                       apb_reply_data, apb_request_expected));
      end
      apb_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_strict = 1'b0;
    apb_request_compare = 1'b0;
    apb_pending = 1'b1;
    wait (apb_pending === 1'b0);
    read_data = apb_reply_data;
    error = apb_reply_error;
    waits = apb_reply_waits;
  endtask

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             input bit compare, input logic [31:0] expected, input string label);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_strict = 1'b1;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_label = label;
    apb_pending = 1'b1;
    wait (apb_pending === 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_request(1'b0, address, '0, 1'b0, '0, "");
    data = apb_reply_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_request(1'b1, address, data, 1'b0, '0, "");
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_request(1'b0, address, '0, 1'b1, expected, what);
  endtask

  // unmapped or failing access: pslverr and read data 0
  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    apb_access(write, address, 32'hA5A5_5A5A, data, error, waits);
    if (error !== 1'b1) begin
      fail($sformatf("%s at %h completes without pslverr", what, address));
    end
    if (!write && data !== 32'h0) begin
      fail($sformatf("%s at %h returns %h with pslverr", what, address, data));
    end
    if (address < 12'h100 && waits != 0) begin
      fail($sformatf("%s at %h takes %0d wait states", what, address, waits));
    end
  endtask

  // after a reset the core half may refuse for a few cycles
  task automatic apb_core_retry(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data);
    logic error;
    int waits;
    int tries;
    tries = 0;
    do begin
      apb_access(write, address, write_data, read_data, error, waits);
      if (error === 1'b1 && read_data !== 32'h0) begin
        fail($sformatf("failed access to %h returns %h", address, read_data));
      end
      tries++;
    end while (error === 1'b1 && tries < 20);
    if (error !== 1'b0) begin
      fail($sformatf("access to %h still fails 20 tries after the reset", address));
    end
  endtask

  task automatic wait_clock_status(input logic [3:0] expected, input real limit_ns, input string what);
    logic [31:0] data;
    real start;
    start = now_ns();
    do begin
      apb_read(CLOCK_STATUS, data);
    end while (data[3:0] !== expected && now_ns() - start < limit_ns);
    if (data !== {28'h0, expected}) begin
      fail($sformatf("%s: CLOCK_STATUS %h, expected %h", what, data, expected));
    end
  endtask

  // every register against what the bench counted, at a quiet point
  bit    check_pending = 1'b0;
  string check_where;

  initial begin
    string where;
    logic [31:0] expected;
    logic [7:0] pin_bytes [4];
    forever begin
      wait (check_pending === 1'b1);
      where = check_where;
      apb_expect(STATUS, {8'h00, 8'(ingress_credits), 8'(sb.occupied()), 6'h00, sb.log_valid, overflow},
                 {where, ": STATUS"});
      apb_expect(DROP_COUNT, drops, {where, ": DROP_COUNT"});
      apb_expect(CLEAN_COUNT, sb.status_count[0], {where, ": CLEAN_COUNT"});
      apb_expect(PIN_COUNT, sb.status_count[1], {where, ": PIN_COUNT"});
      apb_expect(SYMBOL_COUNT, sb.status_count[2], {where, ": SYMBOL_COUNT"});
      apb_expect(UNCORRECTABLE_COUNT, sb.status_count[3], {where, ": UNCORRECTABLE_COUNT"});
      for (int k = 0; k < 9; k++) begin
        for (int b = 0; b < 4; b++) begin
          pin_bytes[b] = sb.pin_count[4*k + b] > 255 ? 8'hFF : 8'(sb.pin_count[4*k + b]);
        end
        apb_expect(PIN_ERRORS + 12'(4*k), {pin_bytes[3], pin_bytes[2], pin_bytes[1], pin_bytes[0]},
                   $sformatf("%s: PIN_ERRORS_%0d", where, k));
      end
      if (sb.log_valid) begin
        apb_expect(LOG_STATUS, {1'b1, 17'h0, 2'd3, sb.log_tag}, {where, ": LOG_STATUS"});
        for (int k = 0; k < 18; k++) begin
          apb_expect(LOG_DATA + 12'(4*k), sb.log_word[32*k +: 32], $sformatf("%s: LOG_DATA_%0d", where, k));
        end
      end else begin
        apb_read(LOG_STATUS, expected);
        if (expected[31] !== 1'b0) begin
          fail($sformatf("%s: LOG_STATUS %h valid with no status-3 release", where, expected));
        end
      end
      check_pending = 1'b0;
    end
  end

  task automatic check_registers(input string where);
    check_where = where;
    check_pending = 1'b1;
    wait (check_pending === 1'b0);
  endtask

  // resets
  task automatic assert_rst_n();
    rst_fall_ps = now_ps();
    rst_n = 1'b0;
  endtask

  task automatic hold_reset(input longint fall_ps, input real length_ns);
    real elapsed_ns;
    elapsed_ns = (now_ps() - fall_ps) / 1000.0;
    if (elapsed_ns < length_ns) begin
      #(length_ns - elapsed_ns);
    end
  endtask

  task automatic release_rst_n();
    rst_rise_ps = now_ps();
    rst_n = 1'b1;
  endtask

  // both resets: clock select and mux too, and clk_core stops
  task automatic power_on(input bit hbm_running);
    int pulses;
    engine_on = 1'b0;
    assert_rst_n();
    presetn = 1'b0;
    rd_valid = 1'b0;
    sb.reset();
    tx.queue.delete();
    flight.delete();
    held = 0;
    inflight = 0;
    ingress_credits = 0;
    credits_since_reset = 0;
    drops = 0;
    overflow = 1'b0;
    epoch++;
    last_issue_cycle = cycle;
    reread_waiting = 1'b0;
    hbm_run = hbm_running;
    #(10.0);
    pulses = hbm_pulses + soc_pulses;
    #(RESET_NS);
    if (monitor_enable && hbm_pulses + soc_pulses != pulses) begin
      fail($sformatf("clk_core gave %0d pulses in a power-on reset, with both mux sides reset to off",
                     hbm_pulses + soc_pulses - pulses));
    end

    // clk_core stops in a power-on reset, so the edge count restarts here
    edges_since_rise = 0;
    rst_rise_ps = now_ps();
    rst_n = 1'b1;
    presetn = 1'b1;
    monitor_enable = 1'b1;
    engine_on = 1'b1;
  endtask

  task automatic power_on_and_wait();
    power_on(1'b1);
    wait_credits();
  endtask

  // watchdog
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in run %s, seed %0d", failures, test_name, seed);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1.0;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    forever begin
      #(1000.0);
      if (failures > 100) begin
        $display("too many failures, run stopped");
        finish_run();
      end
    end
  end

  // traffic mixes
  real core_period_ns;

  function automatic int return_cycles_max();
    return int'(READ_RETURN_NS / core_period_ns) - 8;
  endfunction

  function automatic void keep_traffic(int depth, int slow_percent, int uncorrectable_percent,
                                       int long_percent);
    tx.keep(depth, slow_percent, uncorrectable_percent, long_percent, return_cycles_max());
  endfunction

  task automatic select_clock(input bit soc);
    apb_write(CLOCK_SELECT, {31'h0, soc});
    wait_clock_status(soc ? SOC_ON : HBM_ON, 3000.0, soc ? "switch to clk_soc" : "switch to clk_hbm");
    core_period_ns = soc ? soc_period_ns : hbm_period_ns;
  endtask

  // release and first access aligned to a low pclk phase, so the setup phase
  // of that access is taken at the first pclk edge after the reset ends
  task automatic align_to_pclk_low();
    @(negedge pclk);
    #(pclk_period_ns / 4.0);
  endtask

  task automatic measure_window(input int from_count, input int to_count, output longint start_ps,
                                output longint end_ps, output real gbps);
    int start_count;
    wait_released(from_count);
    start_count = sb.released;
    start_ps = release_edge_ps;
    wait_released(to_count);
    end_ps = release_edge_ps;
    gbps = (sb.released - start_count) * 64.0 / ((end_ps - start_ps) / 1000.0);
  endtask

  // sustained fast traffic
  task automatic run_workload();
    data_t fill [ENTRIES];
    int base;
    int stream;
    longint full_start_ps;
    longint full_end_ps;
    real gbps;
    real idle_start_ns;
    real idle_end_ns;
    int released_before;

    power_on_and_wait();

    // latency with nothing pending
    for (int i = 0; i < 24; i++) begin
      tx.send(i % 2 == 0 ? codeword_t'('0) : random_pin_error(), 16);
    end
    drain();

    // every entry written twice with complementary data, one codeword a cycle
    base = sb.released;
    for (int k = 0; k < ENTRIES; k++) begin
      fill[k] = rand_data();
      tx.send_data(fill[k], '0);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      tx.send_data(~fill[k], '0);
    end

    // then clean and pin-error codewords at full rate
    stream = 2400;
    for (int i = 0; i < stream; i++) begin
      tx.send_fast(0);
    end
    measure_window(base + 200, base + 2 * ENTRIES + stream - 200, full_start_ps, full_end_ps, gbps);
    drain();
    if (gbps < 64.0 / hbm_period_ns * 0.998) begin
      fail($sformatf("full-rate throughput %0.2f GB/s, one codeword a cycle gives %0.2f",
                     gbps, 64.0 / hbm_period_ns));
    end

    // idle: clocks on, no reads, no register access
    #(100.0);
    released_before = sb.released;
    idle_start_ns = now_ns();
    #(1000.0);
    idle_end_ns = now_ns();
    if (sb.released != released_before) begin
      fail("a codeword was released in the idle window");
    end

    check_registers("workload");
    if (sb.fast_latency_max == 0) begin
      fail("no codeword entered with nothing pending");
    end
    figure("fast_path_gbps", gbps);
    figure("fast_path_latency_cycles", sb.fast_latency_max);
    figure("full_start_ns", full_start_ps / 1000.0);
    figure("full_end_ns", full_end_ps / 1000.0);
    figure("idle_start_ns", idle_start_ns);
    figure("idle_end_ns", idle_end_ns);
    figure("workload_codewords", sb.released);
  endtask

  // every error shape against the data as sent
  task automatic run_errors();
    codeword_t error;
    syndromes_t check;
    int first;
    int second;

    power_on_and_wait();

    // one flipped bit at rd_data[8]
    error = '0;
    error[8] = 1'b1;
    check = syndromes(encode('0) ^ error);
    if (check[15:0] !== 16'h5E01) begin
      fail($sformatf("bench: rd_data[8] gives S_0 %h and S_1 %h", check[7:0], check[15:8]));
    end
    tx.send_data('0, error, 12);
    tx.send(error, 12);

    // every bit of all 72 symbols
    for (int b = 0; b < 576; b++) begin
      error = '0;
      error[b] = 1'b1;
      tx.send(error);
    end

    // bursts on every pin: e1 = 0, e2 = 0 and both nonzero
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PINS; p++) begin
        tx.send(pin_error(p, 8'h00, rand_nonzero_byte()));
        tx.send(pin_error(p, rand_nonzero_byte(), 8'h00));
        tx.send(pin_error(p, rand_nonzero_byte(), rand_nonzero_byte()));
      end
    end
    drain();
    check_registers("errors, pins");

    // two to four symbols among fast traffic
    for (int i = 0; i < 120; i++) begin
      tx.send(scattered_error(2 + i % 3), rand_below(3));
      tx.send_fast(0);
    end

    // two whole pins
    for (int i = 0; i < 12; i++) begin
      first = rand_below(PINS);
      do begin
        second = rand_below(PINS);
      end while (second == first);
      tx.send(pin_error(first, rand_nonzero_byte(), rand_nonzero_byte()) ^
           pin_error(second, rand_nonzero_byte(), rand_nonzero_byte()));
    end

    // beyond four symbols, and the directed uncorrectable syndromes
    for (int i = 0; i < 48; i++) begin
      tx.send(scattered_error(rand_range(5, 16)), rand_below(3));
    end
    for (int i = 0; i < 4; i++) begin
      tx.send_uncorrectable(rand_below(3));
      tx.send(five_symbol_error(), rand_below(3));
      tx.queue[tx.queue.size() - 1].expected = 3;
    end
    drain();
    check_registers("errors");

    // slow codewords that reach an empty head
    for (int i = 0; i < 6; i++) begin
      tx.send(scattered_error(rand_range(2, 4)), 40);
      tx.send_uncorrectable(40);
      tx.send(scattered_error(2), 40);
      tx.send_clean(0);
    end
    drain();

    // the log clears and captures the next status-3 release
    apb_write(CONTROL, 32'h4);
    sb.clear_log();
    check_registers("errors, log cleared");
    tx.send_clean();
    tx.send_uncorrectable();
    tx.send_uncorrectable();
    drain();
    check_registers("errors, log captured again");
    figure("errors_codewords", sb.released);
    figure("slow_latency_max_cycles", sb.slow_latency_max);
  endtask

  // slow path under load
  task automatic run_slow();
    int base;
    int start_cycle;
    longint start_ps;
    longint end_ps;
    real gbps;
    int count;

    power_on_and_wait();

    // all slow, to a full buffer
    sb.entries_peak = 0;
    base = sb.released;
    count = 320;
    start_cycle = cycle;
    for (int i = 0; i < count; i++) begin
      if (i % 10 == 3) begin
        tx.send_uncorrectable();
      end else begin
        tx.send(scattered_error(rand_range(2, 4)));
      end
    end
    wait_released(base + count, 40000);
    figure("slow_all_codewords_per_cycle", real'(count) / real'(cycle - start_cycle));
    figure("slow_all_peak_entries", sb.entries_peak);
    if (sb.entries_peak != ENTRIES) begin
      fail($sformatf("all-slow traffic filled %0d entries, not %0d", sb.entries_peak, ENTRIES));
    end
    drain();
    check_registers("slow, all slow");

    // the worst-case rate: 8 reads in 9 cycles, one in 16 slow
    sb.entries_peak = 0;
    base = sb.released;
    count = 1152;
    for (int i = 0; i < count; i++) begin
      if (i % 16 == 5) begin
        tx.send(scattered_error(rand_range(2, 4)), int'(i % 8 == 7));
      end else begin
        tx.send_fast(int'(i % 8 == 7));
      end
    end
    measure_window(base + 100, base + count - 100, start_ps, end_ps, gbps);
    drain();
    figure("slow_rate_gbps", gbps);
    figure("slow_rate_peak_entries", sb.entries_peak);
    if (sb.entries_peak >= ENTRIES) begin
      fail("the worst-case rate of slow codewords fills the buffer");
    end
    if (gbps < 64.0 / hbm_period_ns * 8.0 / 9.0 * 0.98) begin
      fail($sformatf("%0.2f GB/s at the worst-case slow rate, %0.2f offered", gbps,
                     64.0 / hbm_period_ns * 8.0 / 9.0));
    end

    // bursts of slow codewords in fast traffic
    sb.entries_peak = 0;
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 200; i++) begin
        tx.send_fast(int'(i % 8 == 7));
      end
      for (int i = 0; i < 32; i++) begin
        tx.send(scattered_error(rand_range(2, 4)));
      end
    end
    drain(40000);
    figure("slow_burst_peak_entries", sb.entries_peak);
    check_registers("slow");
  endtask

  // re-read queue against a scheduler that does not take requests
  task automatic run_reread();
    int base;

    power_on_and_wait();

    // three tags queued
    reread_mode = 1;
    base = sb.released;
    for (int i = 0; i < 3; i++) begin
      tx.send_uncorrectable();
    end
    wait_released(base + 3);
    wait_steps(20);
    if (sb.rereads.size() != 3 || sch_reread_valid !== 1'b1) begin
      fail($sformatf("%0d re-reads owed and sch_reread_valid %b, expected 3 and 1",
                     sb.rereads.size(), sch_reread_valid));
    end

    // two more back to back, with clean codewords behind them
    tx.send_uncorrectable();
    tx.send_uncorrectable();
    for (int i = 0; i < 6; i++) begin
      tx.send_clean();
    end
    wait_steps(400);
    if (sb.rereads.size() != 4) begin
      fail($sformatf("%0d re-reads owed with the queue full, expected 4", sb.rereads.size()));
    end
    if (sb.occupied() != 7) begin
      fail($sformatf("%0d codewords held behind the full re-read queue, expected 7", sb.occupied()));
    end
    check_registers("reread, release waiting");
    wait_steps(100);
    if (sb.occupied() != 7) begin
      fail("a codeword left while the re-read queue was full");
    end

    // the scheduler takes them
    reread_mode = 0;
    drain();

    // back to back with the scheduler always ready: push and pop meet
    for (int i = 0; i < 12; i++) begin
      tx.send_uncorrectable();
    end
    drain();

    // then ready at random
    reread_mode = 2;
    reread_percent = 40;
    for (int i = 0; i < 160; i++) begin
      if (rand_below(10) < 3) begin
        tx.send_uncorrectable(rand_below(4));
      end else begin
        tx.send_fast(rand_below(4));
      end
    end
    drain(40000);
    reread_mode = 0;
    check_registers("reread");
    figure("rereads_taken", sb.rereads_taken);
  endtask

  // fills the buffer behind a status-3 release that the re-read queue holds back
  task automatic freeze_full(input bit uncorrectable_behind, input int behind);
    int waited;
    reread_mode = 1;
    for (int i = 0; i < 5; i++) begin
      tx.send_uncorrectable();
    end
    for (int i = 0; i < behind; i++) begin
      if (uncorrectable_behind) begin
        tx.send_uncorrectable();
      end else begin
        tx.send_clean();
      end
    end
    waited = 0;
    while ((tx.queue.size() > 0 || flight.size() > 0 || sb.occupied() != behind + 1) && waited < 40000) begin
      wait_steps(1);
      waited++;
    end
    if (waited >= 40000) begin
      fail($sformatf("buffer did not settle behind the full re-read queue: %0d outstanding", sb.occupied()));
    end
    wait_steps(40);
  endtask

  // registers, counters, log and clears
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pin_word;
    logic error;
    int waits;
    int count;
    int stream;
    int first;
    int found;
    int total;
    int outcome [5];
    int landed;
    logic [11:0] unmapped [$];

    power_on_and_wait();

    // identification and reset values
    apb_expect(ID, ID_VALUE, "ID");
    apb_expect(CLOCK_SELECT, 32'h0, "CLOCK_SELECT after power-on");
    apb_expect(CLOCK_STATUS, {28'h0, HBM_ON}, "CLOCK_STATUS after power-on");
    apb_expect(CONTROL, 32'h0, "CONTROL");
    apb_expect(LOG_STATUS, 32'h0, "LOG_STATUS after reset");
    for (int k = 0; k < 18; k++) begin
      apb_expect(LOG_DATA + 12'(4*k), 32'h0, $sformatf("LOG_DATA_%0d after reset", k));
    end
    check_registers("apb, after reset");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h080, 12'h0FC, 12'h10C, 12'h120, 12'h13C, 12'h164,
                 12'h17C, 12'h184, 12'h1FC, 12'h248, 12'h24C, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      data = {20'h0, 12'(rand_range(32'h250 >> 2, 32'hFFF >> 2) << 2)};
      unmapped.push_back(data[11:0]);
    end
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], "read of an unmapped address");
      apb_expect_error(1'b1, unmapped[i], "write of an unmapped address");
    end

    // writes to read-only registers are ignored
    apb_write(ID, 32'hFFFF_FFFF);
    apb_write(CLOCK_STATUS, 32'hFFFF_FFFF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(DROP_COUNT, 32'hFFFF_FFFF);
    apb_write(CLEAN_COUNT, 32'hFFFF_FFFF);
    apb_write(UNCORRECTABLE_COUNT, 32'hFFFF_FFFF);
    apb_write(PIN_ERRORS + 12'h10, 32'hFFFF_FFFF);
    apb_write(LOG_STATUS, 32'hFFFF_FFFF);
    apb_write(LOG_DATA + 12'h44, 32'hFFFF_FFFF);
    apb_expect(ID, ID_VALUE, "ID after a write");
    apb_expect(CLOCK_STATUS, {28'h0, HBM_ON}, "CLOCK_STATUS after a write");
    check_registers("apb, read-only writes");

    // known counts on every pin, and every class
    for (int p = 0; p < PINS; p++) begin
      for (int n = 0; n <= p % 7; n++) begin
        case (n % 3)
          0: tx.send(pin_error(p, rand_nonzero_byte(), rand_nonzero_byte()), rand_below(2));
          1: tx.send(pin_error(p, 8'h00, rand_nonzero_byte()), rand_below(2));
          default: tx.send(pin_error(p, rand_nonzero_byte(), 8'h00), rand_below(2));
        endcase
      end
    end
    for (int i = 0; i < 40; i++) begin
      tx.send_clean(rand_below(2));
    end
    for (int i = 0; i < 10; i++) begin
      tx.send(scattered_error(rand_range(2, 4)));
    end
    for (int i = 0; i < 3; i++) begin
      tx.send_uncorrectable();
    end
    drain();
    check_registers("apb, counted");

    // a pin counter saturates
    for (int n = 0; n < 300; n++) begin
      tx.send(pin_error(9, rand_nonzero_byte(), rand_nonzero_byte()));
    end
    drain();
    check_registers("apb, pin counter saturated");

    // each clear bit alone
    apb_write(CONTROL, 32'h1);
    sb.clear_classes();
    check_registers("apb, class counters cleared");
    apb_write(CONTROL, 32'h2);
    sb.clear_pins();
    check_registers("apb, pin counters cleared");
    apb_write(CONTROL, 32'h4);
    sb.clear_log();
    check_registers("apb, log cleared");

    // counter clears against a release in every cycle: both counters of a pin event agree
    stream = 160;
    total = sb.released;
    for (int n = 0; n < stream; n++) begin
      tx.send(pin_error(3, rand_nonzero_byte(), rand_nonzero_byte()));
    end
    wait_released(total + 30);
    apb_write(CONTROL, 32'h3);
    drain();
    apb_read(PIN_COUNT, data);
    apb_read(PIN_ERRORS, pin_word);
    if (data != {24'h0, pin_word[31:24]} || data < 1 || data > stream - 30) begin
      fail($sformatf("clear against pin events: PIN_COUNT %0d, PIN_ERRORS pin 3 %0d", data, pin_word[31:24]));
    end
    sb.clear_counts();
    sb.status_count[1] = data;
    sb.pin_count[3] = data;
    check_registers("apb, counters cleared under load");

    // a full buffer: 128 entries, no credit, a read without one is dropped
    freeze_full(1'b0, ENTRIES - 1);
    if (held != 0 || sb.occupied() != ENTRIES) begin
      fail($sformatf("frozen buffer: %0d credits held, %0d outstanding", held, sb.occupied()));
    end
    check_registers("apb, buffer full");
    tx.send_uncredited();
    wait_steps(10);
    if (drops != 1) begin
      fail("bench: the read without a credit was not sent");
    end
    check_registers("apb, one read dropped");

    // drop count clear against a dropped read in every cycle
    @(negedge pclk);
    fork
      apb_write(CONTROL, 32'h8);
      for (int n = 0; n < 80; n++) begin
        tx.send_uncredited();
      end
    join
    wait_steps(100);
    apb_read(DROP_COUNT, data);
    if (data < 1 || data > 80) begin
      fail($sformatf("clear against dropped reads: DROP_COUNT %0d", data));
    end
    first = 80 - int'(data);
    drops = data;
    overflow = 1'b1;
    check_registers("apb, drop count cleared under drops");

    // then one dropped read around the cycle that the clear takes
    for (int trial = 0; trial < 5; trial++) begin
      @(negedge pclk);
      fork
        apb_write(CONTROL, 32'h8);
        begin
          if (first + trial - 2 > 0) begin
            wait_steps(first + trial - 2);
          end
          tx.send_uncredited();
        end
      join
      wait_steps(20);
      apb_read(DROP_COUNT, data);
      apb_read(STATUS, pin_word);
      outcome[trial] = data;
      if (data > 1 || pin_word[0] !== (data != 0)) begin
        fail($sformatf("clear against one dropped read: DROP_COUNT %0d, overflow %b", data, pin_word[0]));
      end
      drops = data;
      overflow = data != 0;
    end
    if (outcome[0] != 0 || outcome[4] != 1) begin
      fail($sformatf("drop count around its clear: %0d %0d %0d %0d %0d", outcome[0], outcome[1],
                     outcome[2], outcome[3], outcome[4]));
    end

    // a read in the cycle of a credit is judged without that credit
    tx.send_uncredited(1'b1);
    reread_mode = 0;
    drain();
    if (drops != outcome[4] + 1) begin
      fail("bench: no read met the first credit");
    end
    apb_write(CONTROL, 32'h8);
    drops = 0;
    overflow = 1'b0;
    check_registers("apb, drop count cleared");

    // log clear against status-3 releases in close succession
    landed = 0;
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(CONTROL, 32'h5);
      sb.clear_classes();
      sb.clear_log();
      freeze_full(1'b1, 40);
      count = sb.uncorrectable_tags.size();
      @(negedge pclk);
      fork
        begin
          #(4.0 * trial);
          apb_write(CONTROL, 32'h5);
        end
        begin
          #(6.0);
          reread_mode = 0;
        end
      join
      drain();
      apb_read(LOG_STATUS, data);
      apb_read(UNCORRECTABLE_COUNT, pin_word);
      total = sb.uncorrectable_tags.size();
      if (data[31]) begin
        found = -1;
        for (int i = count; i < total; i++) begin
          if (sb.uncorrectable_tags[i] == data[11:0]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("log holds tag %h, not a status-3 release of this trial", data[11:0]));
        end else begin
          if (found > count) begin
            landed++;
          end
          if (pin_word != total - found) begin
            fail($sformatf("log from release %0d of %0d, but UNCORRECTABLE_COUNT %0d", found - count,
                           total - count, pin_word));
          end
          sb.log_valid = 1'b1;
          sb.log_tag = sb.uncorrectable_tags[found];
          sb.log_word = sb.uncorrectable_words[found];
        end
      end else begin
        if (pin_word != 0) begin
          fail($sformatf("log empty but UNCORRECTABLE_COUNT %0d", pin_word));
        end
        sb.clear_log();
      end
      sb.clear_classes();
      sb.status_count[3] = pin_word;
      check_registers($sformatf("apb, log clear trial %0d", trial));
    end
    if (landed == 0) begin
      fail("no log clear landed inside a run of status-3 releases");
    end

    // core-domain access while the core is in reset
    align_to_pclk_low();
    assert_rst_n();
    #(60.0);
    apb_expect(CLOCK_STATUS, {28'h0, CORE_IN_RESET | HBM_ON}, "CLOCK_STATUS in reset");
    apb_expect(ID, ID_VALUE, "ID with the core in reset");
    apb_access(1'b0, STATUS, '0, data, error, waits);
    if (error !== 1'b1 || data !== 32'h0 || waits != 0) begin
      fail($sformatf("read with the core in reset: pslverr %b, data %h, %0d wait states", error, data, waits));
    end
    apb_access(1'b1, CONTROL, 32'hF, data, error, waits);
    if (error !== 1'b1 || waits != 0) begin
      fail($sformatf("write with the core in reset: pslverr %b, %0d wait states", error, waits));
    end
    apb_expect_error(1'b0, LOG_DATA, "read with the core in reset");
    hold_reset(rst_fall_ps, RESET_NS);
    align_to_pclk_low();
    release_rst_n();
    apb_core_retry(1'b0, STATUS, '0, data);
    wait_credits();
    apb_expect(CLOCK_STATUS, {28'h0, HBM_ON}, "CLOCK_STATUS after rst_n");
    check_registers("apb, after rst_n");

    // clock select is read-write
    apb_write(CLOCK_SELECT, 32'h1);
    apb_expect(CLOCK_SELECT, 32'h1, "CLOCK_SELECT");
    wait_clock_status(SOC_ON, 3000.0, "switch to clk_soc");
    core_period_ns = soc_period_ns;
    for (int i = 0; i < 40; i++) begin
      tx.send_fast(rand_below(2));
    end
    drain();
    select_clock(1'b0);
    apb_expect(CLOCK_SELECT, 32'h0, "CLOCK_SELECT");
    check_registers("apb");
    figure("apb_core_wait_states_max", apb_core_waits_max);
  endtask

  // a read that the memory holds until released by hand
  function automatic logic [11:0] hold_read();
    tx.send_clean(0);
    tx.queue[tx.queue.size() - 1].delay = 1000000;
    return tx.queue[tx.queue.size() - 1].tag;
  endfunction

  function automatic void return_held(logic [11:0] tag);
    foreach (flight[i]) begin
      if (flight[i].tag == tag) begin
        flight[i].return_cycle = cycle;
        return;
      end
    end
    fail($sformatf("bench: held read %h is not in flight", tag));
  endfunction

  // presetn alone at its minimum length, then time for the bridge to settle
  task automatic pulse_presetn();
    align_to_pclk_low();
    presetn = 1'b0;
    #(APB_RESET_NS);
    align_to_pclk_low();
    presetn = 1'b1;
    repeat (APB_SETTLE_CYCLES) @(negedge pclk);
  endtask

  // rst_n alone, presetn alone and both, across a core-domain access
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] expected_drops;
    logic error;
    int waits;
    int steps;
    real span_ns;
    real offset_ns;
    int base_discarded;
    int base_drops;
    logic [11:0] held_tag;
    int waited;
    longint presetn_fall_ps;
    int released_before;
    int released_at_presetn;

    power_on_and_wait();
    apb_read(DROP_COUNT, data);
    span_ns = (apb_core_waits_max + 4) * pclk_period_ns;

    // rst_n alone in mid-traffic, stepped across an access to the core half
    steps = int'(span_ns / 1.1);
    for (int step = 0; step < steps; step++) begin
      offset_ns = span_ns * step / steps + 0.37;
      scheduler_late = step[0];
      keep_traffic(80, 10, 0, 20);
      wait_steps(rand_range(20, 120));
      for (int n = 0; n <= step % 2; n++) begin
        apb_read(CLEAN_COUNT, data);
      end
      expected_drops = drops;
      @(negedge pclk);
      fork
        apb_access(1'b0, DROP_COUNT, '0, data, error, waits);
        begin
          #(offset_ns);
          assert_rst_n();
        end
      join
      if (error === 1'b1 ? data !== 32'h0 : data !== expected_drops) begin
        fail($sformatf("access met by rst_n at %0.2f ns: pslverr %b, data %h", offset_ns, error, data));
      end
      hold_reset(rst_fall_ps, RESET_NS);
      align_to_pclk_low();
      release_rst_n();
      if (step % 4 == 0) begin
        // the read in the cycle of the first credit is dropped, the next is taken
        tx.send_clean();
        tx.queue.push_front(tx.queue.pop_back());
        tx.queue[0].delay = 0;
        tx.send_uncredited(1'b1);
        tx.queue.push_front(tx.queue.pop_back());
      end
      apb_core_retry(1'b0, UNCORRECTABLE_COUNT, '0, data);
      if (data !== 32'h0) begin
        fail($sformatf("UNCORRECTABLE_COUNT %h after rst_n", data));
      end
      apb_core_retry(1'b1, CONTROL, 32'h4, data);
      apb_expect(LOG_STATUS, 32'h0, "LOG_STATUS after rst_n");
      apb_expect(ID, ID_VALUE, "ID after rst_n");
    end
    tx.queue.delete();
    drain();
    if (reset_cycles < steps * 100) begin
      fail($sformatf("clk_core took only %0d edges during %0d resets", reset_cycles, steps));
    end
    check_registers("resets, rst_n alone");

    // presetn alone, stepped the same way; the core and its counters carry on
    for (int step = 0; step < steps; step++) begin
      offset_ns = span_ns * step / steps + 0.37;
      keep_traffic(60, 10, 0, 0);
      if (!sb.log_valid) begin
        tx.send_uncorrectable();
        tx.queue.push_front(tx.queue.pop_back());
        while (!sb.log_valid) begin
          wait_steps(1);
        end
      end
      for (int n = 0; n <= step % 2; n++) begin
        apb_expect(LOG_STATUS, {1'b1, 17'h0, 2'd3, sb.log_tag}, "LOG_STATUS before presetn");
      end
      @(negedge pclk);
      fork
        apb_access(1'b0, DROP_COUNT, '0, data, error, waits);
        begin
          #(offset_ns);
          presetn_fall_ps = now_ps();
          presetn = 1'b0;
        end
      join
      if (!apb_aborted && (error === 1'b1 ? data !== 32'h0 : data !== drops)) begin
        fail($sformatf("access met by presetn at %0.2f ns: pslverr %b, data %h", offset_ns, error, data));
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      @(posedge pclk);
      while ((now_ps() - presetn_fall_ps) / 1000.0 < APB_RESET_NS - pclk_period_ns) begin
        @(negedge pclk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
          fail($sformatf("apb_pready %b apb_pslverr %b while presetn is asserted", apb_pready, apb_pslverr));
        end
      end
      hold_reset(presetn_fall_ps, APB_RESET_NS);
      align_to_pclk_low();
      presetn = 1'b1;
      apb_core_retry(1'b1, CONTROL, 32'h4, data);
      sb.clear_log();
      apb_read(LOG_STATUS, data);
      if (data[31] !== 1'b0) begin
        fail("the log clear written in the first cycle after presetn was not performed");
      end
      apb_expect(CLOCK_SELECT, 32'h0, "CLOCK_SELECT after presetn");
    end
    tx.queue.delete();
    drain();
    check_registers("resets, presetn alone");

    // Counters keep their counts through presetn alone, even when the last
    // access before it was a clear, with either parity of the bridge toggles.
    for (int clears = 1; clears <= 2; clears++) begin
      for (int n = 0; n < clears; n++) begin
        apb_write(CONTROL, 32'h1);
      end
      sb.clear_classes();
      for (int i = 0; i < 50; i++) begin
        tx.send_fast(0);
      end
      drain();
      align_to_pclk_low();
      presetn = 1'b0;
      #(APB_RESET_NS);
      align_to_pclk_low();
      presetn = 1'b1;
      #(200.0);
      check_registers($sformatf("resets, counts kept through presetn after %0d clears", clears));
    end

    // both together; the clock select returns to clk_hbm
    for (int step = 0; step < 8; step++) begin
      offset_ns = span_ns * step / 8 + 0.37;
      if (step % 2 == 1) begin
        select_clock(1'b1);
      end
      keep_traffic(60, 10, 5, 20);
      wait_steps(rand_range(40, 200));
      @(negedge pclk);
      fork
        apb_access(1'b0, DROP_COUNT, '0, data, error, waits);
        begin
          #(offset_ns);
          power_on(1'b1);
        end
      join
      core_period_ns = hbm_period_ns;
      apb_core_retry(1'b0, STATUS, '0, data);
      apb_expect(CLOCK_SELECT, 32'h0, "CLOCK_SELECT after power-on");
      wait_credits();
      apb_expect(CLOCK_STATUS, {28'h0, HBM_ON}, "CLOCK_STATUS after power-on");
    end
    drain();
    check_registers("resets, power-on");

    // reads in flight across rst_n within the rule are discarded
    base_discarded = discarded;
    for (int i = 0; i < 6; i++) begin
      tx.send_clean(0);
      tx.queue[tx.queue.size() - 1].delay = return_cycles_max() - 4 * i;
    end
    wait_steps(10);
    assert_rst_n();
    #(RESET_NS);
    align_to_pclk_low();
    release_rst_n();
    wait_credits();
    if (discarded - base_discarded != 6) begin
      fail($sformatf("%0d of 6 reads in flight across rst_n returned during it", discarded - base_discarded));
    end
    check_registers("resets, reads across rst_n");

    // a read that returns after rst_n but before the first credit is dropped and counted
    held_tag = hold_read();
    wait_steps(4);
    assert_rst_n();
    #(RESET_NS);
    align_to_pclk_low();
    release_rst_n();
    while (edges_since_rise < 3) begin
      wait_steps(1);
    end
    return_held(held_tag);
    wait_credits();
    if (drops != 1 || discarded - base_discarded != 6) begin
      fail("bench: the late read did not meet an ingress without credits");
    end
    check_registers("resets, late read dropped");
    apb_write(CONTROL, 32'h8);
    drops = 0;
    overflow = 1'b0;
    check_registers("resets, drop count cleared");

    // Listed check: a read that returns after the first credits is taken
    // against a fresh credit and released although the scheduler no longer
    // owns it, and its release returns a 129th credit. The bench expects its
    // own checks to see each step, and the extra read to be dropped later.
    held_tag = hold_read();
    wait_steps(4);
    assert_rst_n();
    #(RESET_NS);
    align_to_pclk_low();
    release_rst_n();
    wait_steps(40);
    excess_allowed = 1'b1;
    return_held(held_tag);
    drain(2000, ENTRIES + 1);
    if (!excess_seen || stale_accepted != 1 || stale_released != 1) begin
      fail($sformatf("late read after rst_n: excess %b, %0d taken, %0d released", excess_seen,
                     stale_accepted, stale_released));
    end
    reread_mode = 1;
    for (int i = 0; i < 5; i++) begin
      tx.send_uncorrectable();
    end
    for (int i = 0; i < ENTRIES; i++) begin
      tx.send_clean();
    end
    waited = 0;
    while ((tx.queue.size() > 0 || flight.size() > 0 || drops == 0) && waited < 20000) begin
      wait_steps(1);
      waited++;
    end
    wait_steps(40);
    if (drops != 1 || held != 0 || sb.occupied() != ENTRIES) begin
      fail($sformatf("129 credits against a full buffer: %0d dropped, %0d held, %0d outstanding",
                     drops, held, sb.occupied()));
    end
    excess_allowed = 1'b0;
    reread_mode = 0;
    drain();
    check_registers("resets, the extra credit spent");

    // presetn alone with the request toggle at 1
    // The clear is the only core access since the previous presetn, so both
    // toggles of the bridge stand at 1 and the clear stays held. The counts
    // before and during presetn must survive the toggle's return to 0.
    pulse_presetn();
    apb_write(CONTROL, 32'h7);
    sb.clear_counts();
    sb.clear_log();
    for (int i = 0; i < 40; i++) begin
      tx.send_fast(rand_below(2));
    end
    drain();
    released_before = sb.released;
    for (int i = 0; i < 80; i++) begin
      tx.send_fast(rand_below(3));
    end
    wait_released(released_before + 10);
    align_to_pclk_low();
    presetn = 1'b0;
    released_at_presetn = sb.released;
    #(APB_RESET_NS);
    align_to_pclk_low();
    presetn = 1'b1;
    if (sb.released == released_at_presetn) begin
      fail("bench: nothing was released while presetn was asserted");
    end
    drain();
    repeat (APB_SETTLE_CYCLES) @(negedge pclk);
    apb_expect(CLEAN_COUNT, sb.status_count[0], "first read after presetn with the request toggle at 1: CLEAN_COUNT");
    check_registers("resets, counts through presetn with the request toggle at 1");

    // rst_n alone with the acknowledge toggle at 1
    // The only core access since presetn reads a nonzero count, so a bridge
    // that answered the first read after rst_n from its old response would
    // return that count instead of 0.
    pulse_presetn();
    if (sb.status_count[0] == 0) begin
      fail("bench: CLEAN_COUNT is 0 before the rst_n case");
    end
    apb_expect(CLEAN_COUNT, sb.status_count[0], "last read before rst_n: CLEAN_COUNT");
    align_to_pclk_low();
    assert_rst_n();
    hold_reset(rst_fall_ps, RESET_NS);
    align_to_pclk_low();
    release_rst_n();
    apb_core_retry(1'b0, CLEAN_COUNT, '0, data);
    if (data !== 32'h0) begin
      fail($sformatf("first read after rst_n with the acknowledge toggle at 1: CLEAN_COUNT %h, expected 0", data));
    end
    wait_credits();
    for (int i = 0; i < 40; i++) begin
      tx.send_fast(rand_below(2));
    end
    drain();
    apb_expect(CLEAN_COUNT, sb.status_count[0], "CLEAN_COUNT counted after rst_n");
    check_registers("resets, rst_n with the acknowledge toggle at 1");
  endtask

  task automatic run_source(input bit soc, input bit running);
    if (soc) begin
      soc_run = running;
    end else begin
      hbm_run = running;
    end
  endtask

  // The target clock starts at 40 phases around the write that restores the
  // select, so that its side claims in some steps and not in others.
  task automatic withdraw_sweep(input bit to_soc, output int served);
    logic [31:0] data;
    logic [3:0] home_on;
    int pulses;
    home_on = to_soc ? HBM_ON : SOC_ON;
    served = 0;
    run_source(to_soc, 1'b0);
    #(20.0);
    for (int step = 0; step < 40; step++) begin
      keep_traffic(20, 5, 0, 0);
      apb_write(CLOCK_SELECT, {31'h0, to_soc});
      #(20.0);
      apb_read(CLOCK_STATUS, data);
      if (data !== {28'h0, PENDING | home_on}) begin
        // clk_core has stopped: start the target clock to carry on with the sweep
        fail($sformatf("withdrawal to %s, step %0d: a select toward the stopped clock gives CLOCK_STATUS %h",
                       to_soc ? "clk_soc" : "clk_hbm", step, data));
        run_source(to_soc, 1'b1);
        wait_clock_status(to_soc ? SOC_ON : HBM_ON, 3000.0, "restarted target clock");
        select_clock(!to_soc);
        run_source(to_soc, 1'b0);
        #(20.0);
        apb_write(CLOCK_SELECT, {31'h0, to_soc});
        #(20.0);
      end
      pulses = to_soc ? soc_pulses : hbm_pulses;

      // the restoring write takes effect 45 ns after this edge
      @(negedge pclk);
      fork
        begin
          repeat (3) begin
            @(negedge pclk);
          end
          apb_write(CLOCK_SELECT, {31'h0, !to_soc});
        end
        begin
          #(46.0 - step * 0.6);
          run_source(to_soc, 1'b1);
        end
      join
      wait_clock_status(home_on, 3000.0, "withdrawn select");
      if ((to_soc ? soc_pulses : hbm_pulses) != pulses) begin
        served++;
      end
      run_source(to_soc, 1'b0);
      #(10.0);
    end
    run_source(to_soc, 1'b1);
    #(20.0);
    if (served == 0 || served == 40) begin
      fail($sformatf("withdrawal to %s: the target served %0d of 40 steps, so the sweep missed the claim",
                     to_soc ? "clk_soc" : "clk_hbm", served));
    end
  endtask

  // clock switch-over
  task automatic run_switchover();
    logic [31:0] data;
    int pulses;
    int base;
    int served_soc;
    int served_hbm;
    real high_ps;

    // clk_hbm stopped throughout
    power_on(1'b0);
    pulses = hbm_pulses + soc_pulses;
    #(300.0);
    if (hbm_pulses + soc_pulses != pulses) begin
      fail("clk_core runs with clk_hbm selected and stopped");
    end
    apb_expect(CLOCK_STATUS, {28'h0, PENDING}, "CLOCK_STATUS with clk_hbm stopped");
    select_clock(1'b1);
    apb_read(CLOCK_STATUS, data);
    if (data[3:0] == SOC_ON) begin
      wait_credits();
      base = sb.released;
      keep_traffic(300, 10, 3, 20);
      wait_released(base + 100);
      pulses = soc_pulses;
      assert_rst_n();
      #(RESET_NS);
      align_to_pclk_low();
      release_rst_n();
      apb_core_retry(1'b0, STATUS, '0, data);
      if (soc_pulses - pulses < int'(RESET_NS / soc_period_ns) - 2) begin
        fail($sformatf("clk_core gave %0d pulses during rst_n alone", soc_pulses - pulses));
      end
      apb_expect(CLOCK_SELECT, 32'h1, "CLOCK_SELECT after rst_n");
      apb_expect(CLOCK_STATUS, {28'h0, SOC_ON}, "CLOCK_STATUS after rst_n");
      drain();
      check_registers("switchover, clk_hbm stopped");
    end

    // both directions under traffic
    power_on(1'b1);
    core_period_ns = hbm_period_ns;
    wait_credits();
    for (int round = 0; round < 2; round++) begin
      base = sb.released;
      keep_traffic(500, 8, 2, 10);
      wait_released(base + 60);
      select_clock(1'b1);
      wait_released(base + 200);
      select_clock(1'b0);
      drain();
    end
    check_registers("switchover, under traffic");

    // rst_n at 10 ps steps across a clk_soc high phase, clk_hbm running
    select_clock(1'b1);
    high_ps = soc_period_ns * 500.0;
    for (int step = 0; step * 10 < high_ps; step++) begin
      keep_traffic(20, 10, 0, 0);
      @(posedge clk_soc);
      #(step * 0.010);
      assert_rst_n();
      #(RESET_NS);
      @(posedge clk_soc);
      #(step * 0.010);
      release_rst_n();
      wait_steps(24);
    end
    tx.queue.delete();
    drain();
    apb_expect(CLOCK_STATUS, {28'h0, SOC_ON}, "CLOCK_STATUS after the reset steps");
    check_registers("switchover, reset steps");

    // withdraw a pending select while the target clock starts, both ways
    select_clock(1'b0);
    withdraw_sweep(1'b1, served_soc);
    select_clock(1'b1);
    withdraw_sweep(1'b0, served_hbm);
    select_clock(1'b0);
    tx.queue.delete();
    drain();
    check_registers("switchover");
    figure("withdraw_steps_served_by_soc", served_soc);
    figure("withdraw_steps_served_by_hbm", served_hbm);
    figure("min_core_phase_ps", min_phase_ps);
  endtask

  // the workload at low rate
  task automatic run_low();
    int base;
    longint start_ps;
    longint end_ps;
    real gbps;
    int stream;

    power_on_and_wait();
    select_clock(1'b1);
    #(20.0);
    hbm_run = 1'b0;
    #(20.0);
    apb_expect(CLOCK_STATUS, {28'h0, SOC_ON}, "CLOCK_STATUS with clk_hbm stopped");
    sb.fast_latency_max = 0;

    for (int i = 0; i < 16; i++) begin
      tx.send(i % 2 == 0 ? codeword_t'('0) : random_pin_error(), 16);
    end
    drain();

    base = sb.released;
    stream = 1200;
    for (int i = 0; i < stream; i++) begin
      tx.send_fast(0);
    end
    measure_window(base + 100, base + stream - 100, start_ps, end_ps, gbps);
    drain();
    if (gbps < 64.0 / soc_period_ns * 0.998) begin
      fail($sformatf("low-rate throughput %0.2f GB/s, one codeword a cycle gives %0.2f",
                     gbps, 64.0 / soc_period_ns));
    end
    keep_traffic(200, 8, 2, 10);
    drain();
    check_registers("low");
    figure("low_rate_gbps", gbps);
    figure("low_rate_latency_cycles", sb.fast_latency_max);
  endtask

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 0);
    test_name = "workload";
    seed = 1;
    period = 0.8889;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    hbm_period_ns = period;
    soc_period_ns = 1.3334;
    pclk_period_ns = 10.0;
    scan_period_ns = 10.0;
    watchdog_ns = 200000.0;
    core_period_ns = hbm_period_ns;
    run_name = test_name;
    failures = 0;
    failures_shown = 0;
    code_init();
    rng_seed(seed);
    sb = new();

    // the limit is the specification's, or the applied clk_hbm high phase if that is shorter
    phase_limit_ps = 444;
    if (longint'($rtoi(hbm_period_ns * 1000.0 + 0.5)) / 2 < phase_limit_ps) begin
      phase_limit_ps = longint'($rtoi(hbm_period_ns * 1000.0 + 0.5)) / 2;
    end

    engine_on = 1'b0;
    monitor_enable = 1'b0;
    cycle = 0;
    edge_ps = -1;
    rst_fall_ps = 50;
    rst_rise_ps = -1;
    edges_since_rise = 0;
    scheduler_sync = 3'b000;
    scheduler_late = 1'b0;
    held = 0;
    inflight = 0;
    ingress_credits = 0;
    credits_since_reset = 0;
    epoch = 0;
    channel_in_reset = 1'b0;
    last_issue_cycle = 0;
    tx = new(12'(seed * 256));
    drops = 0;
    overflow = 1'b0;
    discarded = 0;
    stale_accepted = 0;
    stale_released = 0;
    excess_allowed = 1'b0;
    excess_seen = 1'b0;
    reread_mode = 0;
    reread_percent = 50;
    reread_waiting = 1'b0;
    reread_waiting_tag = '0;
    release_edge_ps = 0;
    reset_cycles = 0;
    apb_wait_limit = 200;
    apb_aborted = 1'b0;
    apb_core_waits_max = 0;

    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_data = '0;
    sch_reread_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    hbm_run = 1'b0;
    soc_run = 1'b0;
    pclk_run = 1'b0;
    scan_run = 1'b0;

    // Both resets fall after time 0: a level that starts low gives an
    // asynchronous reset no edge in a two-state simulator.
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;

    // offsets keep the sources off each other's edges at the start
    #0.05;
    hbm_run = test_name != "switchover";
    #0.2;
    soc_run = 1'b1;
    #1.4;
    pclk_run = 1'b1;
    #0.5;
    scan_run = 1'b1;

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "errors") begin
      run_errors();
    end else if (test_name == "slow") begin
      run_slow();
    end else if (test_name == "reread") begin
      run_reread();
    end else if (test_name == "switchover") begin
      run_switchover();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "apb") begin
      run_apb();
    end else if (test_name == "low") begin
      run_low();
    end else begin
      fail($sformatf("no run named %s", test_name));
    end
    finish_run();
  end

endmodule
