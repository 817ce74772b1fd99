module ingress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rsd_pkg::*;

  localparam int RANDOM_CYCLES = 20000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     rd_valid = 1'b0;
  logic [TAG_BITS-1:0]      rd_tag = '0;
  logic [CODEWORD_BITS-1:0] rd_data = '0;
  logic                     credit_grant = 1'b0;

  logic                     gated_clk;
  logic                     clock_enable;
  logic                     s0_valid;
  logic [TAG_BITS-1:0]      s0_tag;
  logic [CODEWORD_BITS-1:0] s0_data;
  logic [ENTRY_BITS-1:0]    s0_entry;
  logic                     read_dropped;
  logic [7:0]               credits_held;

  logic                     free_clock_enable;
  logic                     free_s0_valid;
  logic [TAG_BITS-1:0]      free_s0_tag;
  logic [CODEWORD_BITS-1:0] free_s0_data;
  logic [ENTRY_BITS-1:0]    free_s0_entry;
  logic                     free_read_dropped;
  logic [7:0]               free_credits_held;

  always #0.4445 clk = ~clk;

  // unit behind its clock gate, as in the top
  rsd_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(1'b0),
    .gclk(gated_clk)
  );

  rsd_ingress u_dut (
    .clk(gated_clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .credit_grant(credit_grant),
    .s0_valid(s0_valid),
    .s0_tag(s0_tag),
    .s0_data(s0_data),
    .s0_entry(s0_entry),
    .read_dropped(read_dropped),
    .credits_held(credits_held),
    .clock_enable(clock_enable)
  );

  // A second copy on the free-running clock. A difference between the two
  // marks a cycle in which a register changed with the enable low.
  rsd_ingress u_free (
    .clk(clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .credit_grant(credit_grant),
    .s0_valid(free_s0_valid),
    .s0_tag(free_s0_tag),
    .s0_data(free_s0_data),
    .s0_entry(free_s0_entry),
    .read_dropped(free_read_dropped),
    .credits_held(free_credits_held),
    .clock_enable(free_clock_enable)
  );

  // reference model
  int                       errors = 0;
  int                       model_credits = 0;
  int                       model_tail = 0;
  bit                       expect_valid = 1'b0;
  bit                       expect_dropped = 1'b0;
  bit                       data_known = 1'b0;
  logic [TAG_BITS-1:0]      expect_tag;
  logic [CODEWORD_BITS-1:0] expect_data;
  logic [ENTRY_BITS-1:0]    expect_entry = '0;
  int                       accept_count = 0;
  int                       drop_count = 0;
  int                       wrap_count = 0;
  int                       cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    if (s0_valid !== expect_valid) fail($sformatf("s0_valid %b, expected %b", s0_valid, expect_valid));
    if (read_dropped !== expect_dropped) fail($sformatf("read_dropped %b, expected %b", read_dropped, expect_dropped));
    if (credits_held !== 8'(model_credits)) fail($sformatf("credits_held %0d, expected %0d", credits_held, model_credits));
    if (s0_entry !== expect_entry) fail($sformatf("s0_entry %0d, expected %0d", s0_entry, expect_entry));
    if (data_known && (s0_tag !== expect_tag || s0_data !== expect_data)) fail("s0 tag or data differ from the last accepted read");
    if (!rst_n && clock_enable !== 1'b1) fail("clock enable low in reset");
    if ({free_s0_valid, free_read_dropped, free_credits_held, free_s0_entry} !== {s0_valid, read_dropped, credits_held, s0_entry}) fail("gated and free-running copies differ");
    if (data_known && {free_s0_tag, free_s0_data} !== {s0_tag, s0_data}) fail("gated and free-running copies differ in the data");
  endtask

  // outputs are checked in the middle of the cycle, inputs change there too
  always @(negedge clk) begin
    if (cycle > 0) begin
      check_outputs();
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      model_credits = 0;
      model_tail = 0;
      expect_valid = 1'b0;
      expect_dropped = 1'b0;
      expect_entry = '0;
    end else begin
      expect_valid = rd_valid && model_credits > 0;
      expect_dropped = rd_valid && model_credits == 0;
      if (expect_valid) begin
        expect_tag = rd_tag;
        expect_data = rd_data;
        expect_entry = ENTRY_BITS'(model_tail);
        data_known = 1'b1;
        if (model_tail == ENTRIES - 1) wrap_count++;
        model_tail = (model_tail + 1) % ENTRIES;
        accept_count++;
      end
      if (expect_dropped) drop_count++;
      model_credits = model_credits + int'(credit_grant) - int'(expect_valid);
    end
  end

  function automatic logic [CODEWORD_BITS-1:0] random_codeword();
    logic [CODEWORD_BITS-1:0] value;
    for (int word = 0; word < CODEWORD_BITS / 32; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // one cycle of stimulus, sampled at the next edge
  task automatic step(input bit valid, input bit grant);
    @(negedge clk);
    rd_valid = valid;
    credit_grant = grant;
    rd_tag = TAG_BITS'($urandom);
    rd_data = random_codeword();
  endtask

  task automatic expect_counts(input int accepts, input int drops, input string name);
    if (accept_count != accepts || drop_count != drops) begin
      fail($sformatf("%s: %0d accepted and %0d dropped, expected %0d and %0d", name, accept_count, drop_count, accepts, drops));
    end
  endtask

  initial begin
    int accepts_before;
    int drops_before;
    int grant_percent;
    int reset_count;

    reset_count = 0;
    // reset with reads and grants on the inputs
    for (int i = 0; i < 12; i++) begin
      step(1'($urandom_range(1)), 1'($urandom_range(1)));
    end
    step(1'b0, 1'b0);
    rst_n = 1'b1;
    step(1'b0, 1'b0);
    expect_counts(0, 0, "reset");

    // no accept without a credit
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    expect_counts(0, 5, "no credit");

    // grant and read in one cycle
    step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    expect_counts(0, 6, "grant and read with no credit");
    if (credits_held != 8'd1) fail("grant with a dropped read not counted");
    step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    expect_counts(1, 6, "grant and read with one credit");
    if (credits_held != 8'd1) fail("grant and accept in one cycle changed the count");
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    expect_counts(2, 6, "last credit");
    if (credits_held != 8'd0) fail("credit not used");

    // 128 grants, then 128 accepts and one drop
    for (int i = 0; i < ENTRIES; i++) begin
      step(1'b0, 1'b1);
    end
    step(1'b0, 1'b0);
    if (credits_held != 8'd128) fail($sformatf("%0d credits held after 128 grants", credits_held));
    for (int i = 0; i < ENTRIES; i++) begin
      step(1'b1, 1'b0);
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    expect_counts(130, 7, "128 accepts");
    if (credits_held != 8'd0) fail("credits left after 128 accepts");
    if (wrap_count != 1) fail("tail did not wrap from 127 to 0");

    // random traffic with resets at random points, the grant rate changing
    // every 1000 cycles so that credits run out as well as fill up
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      bit grant;
      if (i % 1000 == 0) begin
        grant_percent = $urandom_range(20, 80);
      end
      grant = model_credits < ENTRIES - 1 && $urandom_range(99) < grant_percent;
      if ($urandom_range(2999) == 0) begin
        rst_n = 1'b0;
        reset_count++;
        repeat ($urandom_range(1, 4)) step(1'($urandom_range(1)), 1'($urandom_range(1)));
        rst_n = 1'b1;
      end
      step($urandom_range(99) < 50, grant);
    end
    accepts_before = accept_count;
    drops_before = drop_count;
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    if (wrap_count < 10) fail($sformatf("only %0d tail wraps", wrap_count));
    if (drops_before == 0) fail("random traffic dropped nothing");

    if (reset_count == 0) fail("no reset in the random traffic");
    $display("ingress: %0d accepted, %0d dropped, %0d tail wraps, %0d resets in traffic, %0d errors", accepts_before, drops_before, wrap_count, reset_count, errors);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
