module engine_tb;
  import rsd_pkg::*;

  localparam int LATENCY_LIMIT = 24;
  localparam int WATCHDOG_CYCLES = 2000000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [63:0] syndrome;
  logic        idle;
  logic        done;
  logic        uncorrectable;
  logic [2:0]  error_count;
  logic [27:0] error_position;
  logic [31:0] error_value;
  logic        release_ack;

  logic gate_enable;
  logic gate_open;
  logic engine_clk;

  int cycle;
  int failures;

  // clock and engine gate
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign gate_enable = start | ~idle | ~rst_n;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign engine_clk = clk & gate_open;

  rsd_slow_engine dut (
    .clk(engine_clk),
    .rst_n(rst_n),
    .start(start),
    .syndrome(syndrome),
    .idle(idle),
    .done(done),
    .uncorrectable(uncorrectable),
    .error_count(error_count),
    .error_position(error_position),
    .error_value(error_value),
    .release_ack(release_ack)
  );

  // inverse over the whole field
  logic [7:0] inverse_probe;
  logic [7:0] inverse_result;

  rsd_engine_inverse probe_inverse (
    .value(inverse_probe),
    .inverse(inverse_result)
  );

  task automatic check_inverse();
    for (int a = 0; a < 256; a++) begin
      inverse_probe = 8'(a);
      #1;
      if (a == 0 && inverse_result != 8'h00) begin
        fail("inverse of zero is not zero");
      end
      if (a != 0 && gf_mul(8'(a), inverse_result) != 8'h01) begin
        fail($sformatf("inverse of %h gives %h", a, inverse_result));
      end
    end
  endtask

  // field tables
  logic [7:0] alpha [255];
  logic [7:0] generator [9];

  function automatic logic [7:0] alpha_power(input int exponent);
    return alpha[((exponent % 255) + 255) % 255];
  endfunction

  task automatic build_tables();
    alpha[0] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      alpha[e] = gf_mul(alpha[e-1], 8'h02);
    end
    generator[0] = 8'h01;
    for (int d = 1; d < 9; d++) begin
      generator[d] = 8'h00;
    end
    for (int j = 0; j < 8; j++) begin
      for (int d = 8; d > 0; d--) begin
        generator[d] = generator[d-1] ^ gf_mul(generator[d], alpha[j]);
      end
      generator[0] = gf_mul(generator[0], alpha[j]);
    end
  endtask

  // code
  typedef logic [7:0] word_t [NUM_SYMBOLS];

  function automatic word_t encode(input word_t data);
    word_t codeword;
    logic [7:0] remainder [8];
    logic [7:0] feedback;
    for (int d = 0; d < 8; d++) begin
      remainder[d] = 8'h00;
    end
    for (int i = 0; i < 64; i++) begin
      codeword[i] = data[i];
      feedback = data[i] ^ remainder[7];
      for (int d = 7; d > 0; d--) begin
        remainder[d] = remainder[d-1] ^ gf_mul(feedback, generator[d]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int p = 0; p < 8; p++) begin
      codeword[64+p] = remainder[7-p];
    end
    return codeword;
  endfunction

  function automatic logic [63:0] syndromes_of(input word_t received);
    logic [63:0] result;
    logic [7:0] sum;
    for (int j = 0; j < 8; j++) begin
      sum = 8'h00;
      for (int i = 0; i < NUM_SYMBOLS; i++) begin
        sum = gf_mul(sum, alpha[j]) ^ received[i];
      end
      result[8*j +: 8] = sum;
    end
    return result;
  endfunction

  function automatic word_t random_word();
    word_t data;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      data[i] = 8'($urandom);
    end
    return data;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // engine access
  typedef struct {
    logic       uncorrectable;
    int         count;
    logic [6:0] position [4];
    logic [7:0] value [4];
    int         latency;
  } result_t;

  int latency_worst;
  int latency_best;
  int resets_seen;

  task automatic decode(input logic [63:0] value, input int gap, input int ack_delay, output result_t result);
    int started;
    logic        held_uncorrectable;
    logic [2:0]  held_count;
    logic [27:0] held_position;
    logic [31:0] held_value;

    repeat (gap) @(negedge clk);
    while (!idle) begin
      if (done) begin
        fail("engine done before start");
      end
      @(negedge clk);
    end
    start = 1'b1;
    syndrome = value;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    syndrome = 64'($urandom) << 32 | 64'($urandom);

    while (!done) begin
      if (idle) begin
        fail("engine idle while working");
      end
      if (cycle - started > LATENCY_LIMIT + 8) begin
        $fatal(1, "FAIL no done within %0d cycles", LATENCY_LIMIT + 8);
      end
      @(negedge clk);
    end
    result.latency = cycle - started;
    if (result.latency > latency_worst) begin
      latency_worst = result.latency;
    end
    if (result.latency < latency_best) begin
      latency_best = result.latency;
    end
    if (result.latency > LATENCY_LIMIT) begin
      fail($sformatf("start to done took %0d cycles", result.latency));
    end

    held_uncorrectable = uncorrectable;
    held_count = error_count;
    held_position = error_position;
    held_value = error_value;
    result.uncorrectable = uncorrectable;
    result.count = int'(error_count);
    for (int s = 0; s < 4; s++) begin
      result.position[s] = error_position[7*s +: 7];
      result.value[s] = error_value[8*s +: 8];
    end
    if ($isunknown({uncorrectable, error_count, error_position, error_value})) begin
      fail("unknown bits in the result");
    end

    repeat (ack_delay) begin
      @(negedge clk);
      if (!done || idle) begin
        fail("done dropped before release_ack");
      end
      if (uncorrectable != held_uncorrectable || error_count != held_count ||
          error_position != held_position || error_value != held_value) begin
        fail("result changed before release_ack");
      end
    end
    release_ack = 1'b1;
    @(negedge clk);
    release_ack = 1'b0;
    if (!idle || done) begin
      fail("engine not idle after release_ack");
    end
  endtask

  function automatic void check_shape(input result_t result);
    for (int s = 0; s < 4; s++) begin
      if (s >= result.count && (result.position[s] != '0 || result.value[s] != '0)) begin
        fail($sformatf("unused slot %0d not zero", s));
      end
      if (s < result.count) begin
        if (result.position[s] >= 7'(NUM_SYMBOLS)) begin
          fail($sformatf("slot %0d position %0d out of range", s, result.position[s]));
        end
        if (result.value[s] == 8'h00) begin
          fail($sformatf("slot %0d value zero", s));
        end
        for (int r = 0; r < s; r++) begin
          if (result.position[r] == result.position[s]) begin
            fail($sformatf("slots %0d and %0d share position %0d", r, s, result.position[s]));
          end
        end
      end
    end
    if (result.count > 4) begin
      fail($sformatf("error count %0d", result.count));
    end
    if (result.uncorrectable && result.count != 0) begin
      fail("uncorrectable with nonzero count");
    end
  endfunction

  function automatic word_t apply(input word_t received, input result_t result);
    word_t corrected;
    corrected = received;
    for (int s = 0; s < result.count; s++) begin
      if (result.position[s] < 7'(NUM_SYMBOLS)) begin
        corrected[result.position[s]] = corrected[result.position[s]] ^ result.value[s];
      end
    end
    return corrected;
  endfunction

  function automatic word_t add_errors(input word_t sent, input int errors, input int fixed_position);
    word_t received;
    logic [NUM_SYMBOLS-1:0] used;
    logic [6:0] position;
    received = sent;
    used = '0;
    for (int e = 0; e < errors; e++) begin
      if (e == 0 && fixed_position >= 0) begin
        position = 7'(fixed_position);
      end else begin
        do begin
          position = 7'($urandom_range(NUM_SYMBOLS - 1));
        end while (used[position]);
      end
      used[position] = 1'b1;
      received[position] = received[position] ^ 8'($urandom_range(255, 1));
    end
    return received;
  endfunction

  function automatic int random_gap();
    return ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
  endfunction

  function automatic int random_ack();
    int pick;
    pick = $urandom_range(9);
    if (pick < 4) begin
      return 0;
    end else if (pick < 8) begin
      return $urandom_range(5, 1);
    end
    return $urandom_range(40, 6);
  endfunction

  // one codeword with errors
  int corrected_runs;
  int miscorrected_runs;
  int refused_runs;

  task automatic trial(input int errors, input int fixed_position);
    word_t sent;
    word_t received;
    word_t corrected;
    result_t result;
    sent = encode(random_word());
    if (syndromes_of(sent) != '0) begin
      $fatal(1, "FAIL encoder gives nonzero syndromes");
    end
    received = add_errors(sent, errors, fixed_position);
    decode(syndromes_of(received), random_gap(), random_ack(), result);
    check_shape(result);
    corrected = apply(received, result);
    if (errors <= 4) begin
      if (result.uncorrectable) begin
        fail($sformatf("%0d errors reported uncorrectable", errors));
      end else if (corrected != sent) begin
        fail($sformatf("%0d errors corrected to the wrong word", errors));
      end else if (result.count != errors) begin
        fail($sformatf("%0d errors reported as %0d", errors, result.count));
      end else begin
        corrected_runs++;
      end
    end else if (result.uncorrectable) begin
      refused_runs++;
    end else if (syndromes_of(corrected) != '0) begin
      fail($sformatf("%0d errors claimed correctable but syndromes stay nonzero", errors));
    end else begin
      miscorrected_runs++;
    end
  endtask

  // five errors within four of another codeword
  int neighbour_runs;

  task automatic neighbour_trial();
    word_t sent;
    word_t unit;
    word_t neighbour;
    word_t received;
    result_t result;
    int support [9];
    int first;
    sent = encode(random_word());
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      unit[i] = 8'h00;
    end
    first = $urandom_range(63);
    unit[first] = 8'($urandom_range(255, 1));
    unit = encode(unit);
    support[0] = first;
    for (int p = 0; p < 8; p++) begin
      support[p+1] = 64 + p;
    end
    support.shuffle();
    received = sent;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      neighbour[i] = sent[i] ^ unit[i];
    end
    for (int e = 0; e < 5; e++) begin
      received[support[e]] = neighbour[support[e]];
    end
    decode(syndromes_of(received), random_gap(), random_ack(), result);
    check_shape(result);
    if (result.uncorrectable) begin
      fail("five errors four from another codeword reported uncorrectable");
    end else if (apply(received, result) != neighbour) begin
      fail("five errors four from another codeword not moved to it");
    end else begin
      neighbour_runs++;
    end
  endtask

  // syndromes that must be refused
  int refused_cases;

  task automatic expect_refused(input logic [63:0] value, input string name);
    result_t result;
    decode(value, random_gap(), random_ack(), result);
    check_shape(result);
    if (!result.uncorrectable) begin
      fail($sformatf("%s: syndromes %h not reported uncorrectable", name, value));
    end
    refused_cases++;
  endtask

  function automatic logic [63:0] syndromes_at(input int exponent [4], input logic [7:0] value [4], input int errors);
    logic [63:0] result;
    result = '0;
    for (int e = 0; e < errors; e++) begin
      for (int j = 0; j < 8; j++) begin
        result[8*j +: 8] = result[8*j +: 8] ^ gf_mul(value[e], alpha_power(j * exponent[e]));
      end
    end
    return result;
  endfunction

  // one to four errors, one of them at a locator beyond the 72 symbols
  task automatic outside_trial();
    int exponent [4];
    logic [7:0] value [4];
    int errors;
    logic [254:0] used;
    errors = $urandom_range(4, 1);
    used = '0;
    for (int e = 0; e < errors; e++) begin
      do begin
        exponent[e] = (e == 0) ? $urandom_range(254, NUM_SYMBOLS) : $urandom_range(254);
      end while (used[exponent[e]]);
      used[exponent[e]] = 1'b1;
      value[e] = 8'($urandom_range(255, 1));
    end
    expect_refused(syndromes_at(exponent, value, errors), "error beyond the codeword");
  endtask

  // locator with a double root, (1 + X x)^2
  task automatic double_root_trial(input int position);
    logic [63:0] value;
    logic [7:0] square;
    square = alpha_power(2 * (NUM_SYMBOLS - 1 - position));
    value = '0;
    value[7:0] = 8'h01;
    for (int j = 2; j < 8; j += 2) begin
      value[8*j +: 8] = gf_mul(value[8*(j-2) +: 8], square);
    end
    expect_refused(value, "double root");
  endtask

  // free syndromes, where a claimed pattern must reproduce them
  int free_claimed;

  task automatic free_trial(input logic [63:0] value);
    result_t result;
    word_t pattern;
    decode(value, random_gap(), random_ack(), result);
    check_shape(result);
    if (!result.uncorrectable) begin
      free_claimed++;
      for (int i = 0; i < NUM_SYMBOLS; i++) begin
        pattern[i] = 8'h00;
      end
      pattern = apply(pattern, result);
      if (syndromes_of(pattern) != value) begin
        fail($sformatf("syndromes %h claimed correctable by a pattern that does not match", value));
      end
    end
  endtask

  task automatic reset_engine(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!idle || done || $isunknown({idle, done, uncorrectable, error_count, error_position, error_value})) begin
      fail("outputs after reset");
    end
    if (uncorrectable || error_count != 0 || error_position != '0 || error_value != '0) begin
      fail("result not cleared by reset");
    end
    resets_seen++;
  endtask

  // reset in the middle of a decode
  task automatic interrupted_trial();
    word_t sent;
    sent = encode(random_word());
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
    start = 1'b1;
    syndrome = syndromes_of(add_errors(sent, 3, -1));
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(30)) @(negedge clk);
    reset_engine($urandom_range(3, 1));
  endtask

  initial begin
    result_t result;
    logic [63:0] directed;

    failures = 0;
    latency_worst = 0;
    latency_best = 1000;
    resets_seen = 0;
    corrected_runs = 0;
    miscorrected_runs = 0;
    refused_runs = 0;
    free_claimed = 0;
    neighbour_runs = 0;
    refused_cases = 0;
    rst_n = 1'b0;
    start = 1'b0;
    syndrome = '0;
    release_ack = 1'b0;
    build_tables();
    check_inverse();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!idle || done || $isunknown({idle, done, uncorrectable, error_count, error_position, error_value})) begin
      fail("outputs after first reset");
    end

    // register length 5, locator 1 + b8 x + ce x^2 + 77 x^4 with roots at 47, 56, 67 and 71
    directed = {8'h19, 8'ha3, 8'had, 8'hb1, 8'h7d, 8'hce, 8'h00, 8'h01};
    decode(directed, 0, 0, result);
    check_shape(result);
    if (!result.uncorrectable) begin
      fail("directed case with register length 5 not reported uncorrectable");
    end

    // five errors at symbols 0, 1, 2, 5 and 33, register length 5
    expect_refused({8'h48, 8'h06, 8'h20, 8'hd2, 8'h00, 8'h00, 8'h00, 8'h00}, "five errors, register length 5");

    // register length 5, locator zero below x^5, so every position is a root
    expect_refused({8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00}, "truncated locator zero");

    // register length 8, locator 1 + 94 x^3 + 5a x^8 without roots below x^5
    expect_refused({8'h5a, 56'h0}, "register length 8");

    // register length 4, locator of degree 3
    expect_refused({8'h3f, 8'h42, 8'h32, 8'h24, 8'h3e, 8'hd7, 8'h71, 8'h54}, "locator degree below L");

    // register length 3, constant locator
    expect_refused({8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h1c, 8'h01, 8'h00}, "constant locator");

    // zero syndromes
    decode(64'd0, 0, 0, result);
    check_shape(result);
    if (result.uncorrectable || result.count != 0) begin
      fail("zero syndromes must give count 0 and no uncorrectable");
    end

    // every position alone
    for (int p = 0; p < NUM_SYMBOLS; p++) begin
      trial(1, p);
    end

    // one to four errors
    for (int n = 0; n < 8000; n++) begin
      trial($urandom_range(4, 1), -1);
    end

    // five to eight errors
    for (int n = 0; n < 3000; n++) begin
      trial($urandom_range(8, 5), -1);
    end

    // five errors near another codeword
    for (int n = 0; n < 200; n++) begin
      neighbour_trial();
    end

    // locators that no error pattern in the codeword gives
    for (int n = 0; n < 300; n++) begin
      outside_trial();
    end
    for (int p = 0; p < NUM_SYMBOLS; p += 7) begin
      double_root_trial(p);
    end

    // free syndromes
    for (int n = 0; n < 1000; n++) begin
      free_trial(64'($urandom) << 32 | 64'($urandom));
    end

    // resets mid decode
    for (int n = 0; n < 20; n++) begin
      interrupted_trial();
      trial($urandom_range(4, 1), -1);
    end

    $display("corrected %0d, beyond four: uncorrectable %0d, other codeword %0d, moved to a neighbour %0d",
             corrected_runs, refused_runs, miscorrected_runs, neighbour_runs);
    $display("free syndromes claimed correctable %0d, refused cases %0d", free_claimed, refused_cases);
    $display("start to done %0d to %0d cycles, limit %0d, resets %0d, %0d cycles run", latency_best, latency_worst,
             LATENCY_LIMIT, resets_seen, cycle);
    if (failures != 0) begin
      $fatal(1, "BENCH FAIL: %0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $fatal(1, "FAIL watchdog at %0d cycles", cycle);
  end

endmodule
