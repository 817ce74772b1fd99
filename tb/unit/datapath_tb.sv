module datapath_tb;

  import rsd_pkg::*;

  localparam real CLOCK_PERIOD = 0.889;
  localparam int NUM_BASES = 8;
  localparam int WATCHDOG_CYCLES = 400000;

  typedef struct {
    logic [TAG_BITS-1:0]      tag;
    logic [ENTRY_BITS-1:0]    entry;
    logic [1:0]               error_class;
    logic [5:0]               pin;
    logic [7:0]               e1;
    logic [7:0]               e2;
    logic [SYNDROME_BITS-1:0] syndrome;
    string                    name;
    int                       cycle;
  } expected_t;

  // clock, reset and gated clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic datapath_clk;
  logic clock_enable;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // pipeline
  logic                     s0_valid = 1'b0;
  logic [TAG_BITS-1:0]      s0_tag = '0;
  logic [ENTRY_BITS-1:0]    s0_entry = '0;
  logic [CODEWORD_BITS-1:0] s0_data = '0;
  logic                     s2_valid;
  logic [TAG_BITS-1:0]      s2_tag;
  logic [ENTRY_BITS-1:0]    s2_entry;
  logic [SYNDROME_BITS-1:0] s2_syndrome;
  logic                     s3_valid;
  logic [TAG_BITS-1:0]      s3_tag;
  logic [ENTRY_BITS-1:0]    s3_entry;
  logic [NUM_PINS-1:0]      s3_pin_match;
  logic                     s3_zero;
  logic [15:0]              s3_syndrome01;
  logic                     tag_write_enable;
  logic [ENTRY_BITS-1:0]    tag_write_address;
  logic [63:0]              tag_write_data;
  logic                     s4_valid;
  logic [ENTRY_BITS-1:0]    s4_entry;
  logic [1:0]               s4_class;
  logic                     syndrome_busy;
  logic                     locator_busy;
  logic                     error_value_busy;

  assign clock_enable = s0_valid | syndrome_busy | locator_busy | error_value_busy | ~rst_n;

  rsd_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(1'b0),
    .gclk(datapath_clk)
  );

  rsd_syndrome u_syndrome (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .s0_valid(s0_valid),
    .s0_tag(s0_tag),
    .s0_entry(s0_entry),
    .s0_data(s0_data),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .busy(syndrome_busy)
  );

  rsd_locator u_locator (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_entry(s3_entry),
    .s3_pin_match(s3_pin_match),
    .s3_zero(s3_zero),
    .s3_syndrome01(s3_syndrome01),
    .busy(locator_busy)
  );

  rsd_error_value u_error_value (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_entry(s3_entry),
    .s3_pin_match(s3_pin_match),
    .s3_zero(s3_zero),
    .s3_syndrome01(s3_syndrome01),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .s4_valid(s4_valid),
    .s4_entry(s4_entry),
    .s4_class(s4_class),
    .busy(error_value_busy)
  );

  // field tables
  logic [7:0] exp_table [255];
  int         log_table [256];

  function automatic logic [7:0] power(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    return exp_table[reduced];
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return power(log_table[a] + log_table[b]);
  endfunction

  // systematic encoder, generator roots alpha^0 to alpha^7
  logic [7:0] generator [9];

  task automatic build_tables();
    logic [7:0] value;
    logic [7:0] next [9];
    value = 8'h01;
    for (int n = 0; n < 255; n++) begin
      exp_table[n] = value;
      log_table[value] = n;
      value = gf_mul(value, 8'h02);
    end

    generator[0] = 8'h01;
    for (int k = 1; k < 9; k++) begin
      generator[k] = 8'h00;
    end
    for (int root = 0; root < 8; root++) begin
      for (int k = 0; k < 9; k++) begin
        next[k] = multiply(generator[k], power(root));
        if (k > 0) begin
          next[k] = next[k] ^ generator[k-1];
        end
      end
      generator = next;
    end
  endtask

  function automatic logic [CODEWORD_BITS-1:0] encode(input logic [DATA_BITS-1:0] data);
    logic [7:0] remainder [8];
    logic [7:0] feedback;
    logic [CODEWORD_BITS-1:0] codeword;
    for (int k = 0; k < 8; k++) begin
      remainder[k] = 8'h00;
    end
    codeword = '0;
    codeword[DATA_BITS-1:0] = data;

    // remainder[k] is the coefficient of x^k
    for (int i = 0; i < NUM_DATA_SYMBOLS; i++) begin
      feedback = data[8*i +: 8] ^ remainder[7];
      for (int k = 7; k > 0; k--) begin
        remainder[k] = remainder[k-1] ^ multiply(feedback, generator[k]);
      end
      remainder[0] = multiply(feedback, generator[0]);
    end
    for (int k = 0; k < 8; k++) begin
      codeword[8*(NUM_SYMBOLS-1-k) +: 8] = remainder[k];
    end
    return codeword;
  endfunction

  function automatic logic [SYNDROME_BITS-1:0] syndromes(input logic [CODEWORD_BITS-1:0] word);
    logic [7:0] sum;
    logic [SYNDROME_BITS-1:0] result;
    for (int j = 0; j < 8; j++) begin
      sum = 8'h00;
      for (int i = 0; i < NUM_SYMBOLS; i++) begin
        sum = sum ^ multiply(word[8*i +: 8], power(j * (NUM_SYMBOLS - 1 - i)));
      end
      result[8*j +: 8] = sum;
    end
    return result;
  endfunction

  // coefficients of the product of (x + alpha^j) over j = 0 to 7 but k
  task automatic single_syndrome_error(input int k, output logic [7:0] product [8]);
    logic [7:0] next [8];
    product[0] = 8'h01;
    for (int d = 1; d < 8; d++) begin
      product[d] = 8'h00;
    end
    for (int root = 0; root < 8; root++) begin
      if (root != k) begin
        for (int d = 0; d < 8; d++) begin
          next[d] = multiply(product[d], power(root));
          if (d > 0) begin
            next[d] = next[d] ^ product[d-1];
          end
        end
        product = next;
      end
    end
  endtask

  // error patterns
  logic [CODEWORD_BITS-1:0] bases [NUM_BASES];
  int                       symbols [$];
  logic [7:0]               values [$];

  function automatic logic [SYNDROME_BITS-1:0] error_syndromes();
    logic [SYNDROME_BITS-1:0] result;
    result = '0;
    for (int n = 0; n < symbols.size(); n++) begin
      for (int j = 0; j < 8; j++) begin
        result[8*j +: 8] ^= multiply(values[n], power(j * (NUM_SYMBOLS - 1 - symbols[n])));
      end
    end
    return result;
  endfunction

  // scoreboard
  expected_t syndrome_queue [$];
  expected_t write_queue [$];
  expected_t class_queue [$];
  int        sent = 0;
  int        written = 0;
  int        failures = 0;
  int        cycle = 0;
  bit        monitors_on = 1'b1;
  int        class_counts [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(CLOCK_PERIOD * WATCHDOG_CYCLES);
    $fatal(1, "watchdog: %0d of %0d codewords written after %0d cycles", written, sent, cycle);
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%s", message);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s0_valid = 1'b0;
      s0_data = 'x;
      s0_tag = 'x;
      s0_entry = 'x;
    end
  endtask

  // send the base codeword with the pattern in symbols and values
  task automatic send(input string name, input int idle_cycles = 0);
    expected_t expected;
    logic [CODEWORD_BITS-1:0] word;
    int pins [$];

    word = bases[$urandom_range(NUM_BASES - 1)];
    for (int n = 0; n < symbols.size(); n++) begin
      word[8*symbols[n] +: 8] ^= values[n];
      if (values[n] != 8'h00) begin
        pins.push_back(symbols[n] / 2);
      end
    end

    expected.tag = TAG_BITS'($urandom);
    expected.entry = ENTRY_BITS'(sent);
    expected.syndrome = error_syndromes();
    expected.name = name;
    expected.pin = '0;
    expected.e1 = '0;
    expected.e2 = '0;
    pins = pins.unique();
    if (pins.size() == 0) begin
      expected.error_class = STATUS_CLEAN;
    end else if (pins.size() == 1) begin
      expected.error_class = STATUS_PIN;
      expected.pin = 6'(pins[0]);
      for (int n = 0; n < symbols.size(); n++) begin
        if (symbols[n] % 2 == 0) begin
          expected.e1 ^= values[n];
        end else begin
          expected.e2 ^= values[n];
        end
      end
    end else begin
      expected.error_class = STATUS_SYMBOL;
    end

    idle(idle_cycles);
    @(negedge clk);
    s0_valid = 1'b1;
    s0_tag = expected.tag;
    s0_entry = expected.entry;
    s0_data = word;
    expected.cycle = cycle;
    syndrome_queue.push_back(expected);
    write_queue.push_back(expected);
    class_queue.push_back(expected);
    sent++;
  endtask

  task automatic set_burst(input int pin, input logic [7:0] e1, input logic [7:0] e2);
    symbols = '{2 * pin, 2 * pin + 1};
    values = '{e1, e2};
  endtask

  // mostly back to back, with gaps long enough to stop the gated clock
  function automatic int random_gap();
    int draw;
    draw = $urandom_range(63);
    if (draw < 4) begin
      return $urandom_range(1, 3);
    end else if (draw == 4) begin
      return $urandom_range(6, 9);
    end
    return 0;
  endfunction

  int stopped_edges = 0;

  always @(posedge clk) begin
    if (!clock_enable) begin
      stopped_edges++;
    end
  end

  // S2 registers two cycles after S0, the tag RAM is written in the third
  task automatic check_latency(input expected_t expected, input string signal, input int stages);
    if (cycle != expected.cycle + stages) begin
      fail($sformatf("%s: %s %0d cycles after S0, expected %0d", expected.name, signal,
                     cycle - expected.cycle, stages));
    end
  endtask

  // monitors, sampled in the middle of the cycle
  always @(negedge clk) begin
    expected_t expected;
    logic [63:0] word;

    if (monitors_on && s2_valid) begin
      if (syndrome_queue.size() == 0) begin
        fail("s2_valid with nothing sent");
      end else begin
        expected = syndrome_queue.pop_front();
        check_latency(expected, "s2_valid", 2);
        if (s2_syndrome !== expected.syndrome || s2_tag !== expected.tag || s2_entry !== expected.entry) begin
          fail($sformatf("%s: s2 syndrome %h tag %h entry %0d, expected %h %h %0d",
                         expected.name, s2_syndrome, s2_tag, s2_entry,
                         expected.syndrome, expected.tag, expected.entry));
        end
      end
    end

    if (monitors_on && tag_write_enable) begin
      if (write_queue.size() == 0) begin
        fail("tag RAM write with nothing sent");
      end else begin
        expected = write_queue.pop_front();
        check_latency(expected, "tag RAM write", 3);
        word = tag_write_data;
        if (tag_write_address !== expected.entry) begin
          fail($sformatf("%s: tag RAM address %0d, expected %0d", expected.name, tag_write_address, expected.entry));
        end
        if (word[TAG_WORD_TAG_LSB +: TAG_BITS] !== expected.tag) begin
          fail($sformatf("%s: tag %h, expected %h", expected.name, word[TAG_WORD_TAG_LSB +: TAG_BITS], expected.tag));
        end
        if (word[TAG_WORD_CLASS_LSB +: 2] !== expected.error_class) begin
          fail($sformatf("%s: class %0d, expected %0d (pin match %h, zero %b)", expected.name,
                         word[TAG_WORD_CLASS_LSB +: 2], expected.error_class, s3_pin_match, s3_zero));
        end
        if (word[TAG_WORD_PIN_LSB +: 6] !== expected.pin) begin
          fail($sformatf("%s: pin %0d, expected %0d", expected.name, word[TAG_WORD_PIN_LSB +: 6], expected.pin));
        end
        if (word[TAG_WORD_E1_LSB +: 8] !== expected.e1) begin
          fail($sformatf("%s: e1 %h, expected %h", expected.name, word[TAG_WORD_E1_LSB +: 8], expected.e1));
        end
        if (word[TAG_WORD_E2_LSB +: 8] !== expected.e2) begin
          fail($sformatf("%s: e2 %h, expected %h", expected.name, word[TAG_WORD_E2_LSB +: 8], expected.e2));
        end
        if (word[63:36] !== '0) begin
          fail($sformatf("%s: tag RAM word bits 63:36 are %h", expected.name, word[63:36]));
        end
        class_counts[expected.error_class]++;
        written++;
      end
    end

    if (monitors_on && s4_valid) begin
      if (class_queue.size() == 0) begin
        fail("s4_valid with nothing sent");
      end else begin
        expected = class_queue.pop_front();
        check_latency(expected, "s4_valid", 4);
        if (s4_entry !== expected.entry || s4_class !== expected.error_class) begin
          fail($sformatf("%s: s4 entry %0d class %0d, expected %0d %0d", expected.name,
                         s4_entry, s4_class, expected.entry, expected.error_class));
        end
      end
    end
  end

  task automatic drain();
    idle(8);
    if (syndrome_queue.size() != 0 || write_queue.size() != 0 || class_queue.size() != 0) begin
      fail($sformatf("%0d codewords not written", write_queue.size()));
    end
    if (syndrome_busy || locator_busy || error_value_busy) begin
      fail("busy after the pipeline drained");
    end
  endtask

  // stimulus
  int sweep_pins [2] = '{0, 35};
  int first_symbol;
  int pin_a;
  int pin_b;
  int count;
  logic [SYNDROME_BITS-1:0] example_syndrome;
  logic [7:0] one_root [8];

  initial begin
    build_tables();
    for (int n = 0; n < NUM_BASES; n++) begin
      logic [DATA_BITS-1:0] data;
      for (int w = 0; w < DATA_BITS / 32; w++) begin
        data[32*w +: 32] = $urandom;
      end
      bases[n] = encode(n == 0 ? '0 : data);
      if (syndromes(bases[n]) != '0) begin
        $fatal(1, "encoder: codeword %0d has syndromes %h", n, syndromes(bases[n]));
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // clean codewords
    symbols = {};
    values = {};
    for (int n = 0; n < 64; n++) begin
      send("clean", random_gap());
    end

    // the specification's example: bit 0 of symbol 1
    symbols = '{1};
    values = '{8'h01};
    example_syndrome = error_syndromes();
    if (example_syndrome[15:0] !== 16'h5e01) begin
      fail($sformatf("bench field: S_1 S_0 of bit 0 of symbol 1 are %h", example_syndrome[15:0]));
    end

    // one-bit errors, every bit of every symbol
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      for (int b = 0; b < 8; b++) begin
        symbols = '{i};
        values = '{8'(1 << b)};
        send($sformatf("bit %0d of symbol %0d", b, i), random_gap());
      end
    end
    drain();

    // every nonzero pair of error values on the outer pins
    foreach (sweep_pins[n]) begin
      for (int pair = 1; pair < 65536; pair++) begin
        set_burst(sweep_pins[n], pair[15:8], pair[7:0]);
        send($sformatf("pin %0d e1 %h e2 %h", sweep_pins[n], pair[15:8], pair[7:0]));
      end
      drain();
    end

    // random bursts on every pin
    for (int p = 0; p < NUM_PINS; p++) begin
      for (int n = 0; n < 8; n++) begin
        set_burst(p, 8'h00, 8'($urandom_range(1, 255)));
        send($sformatf("pin %0d e2 only", p), random_gap());
        set_burst(p, 8'($urandom_range(1, 255)), 8'h00);
        send($sformatf("pin %0d e1 only", p), random_gap());
        set_burst(p, 8'($urandom_range(1, 255)), 8'($urandom_range(1, 255)));
        send($sformatf("pin %0d both", p), random_gap());
      end
    end
    drain();

    // two symbols on neighbouring pins
    for (int i = 1; i < NUM_SYMBOLS - 1; i += 2) begin
      for (int n = 0; n < 4; n++) begin
        symbols = '{i, i + 1};
        values = '{8'($urandom_range(1, 255)), 8'($urandom_range(1, 255))};
        send($sformatf("symbols %0d and %0d", i, i + 1), random_gap());
      end
    end

    // two to four symbols on more than one pin
    for (int n = 0; n < 3000; n++) begin
      count = $urandom_range(2, 4);
      symbols = {};
      values = {};
      while (symbols.size() < count) begin
        first_symbol = $urandom_range(NUM_SYMBOLS - 1);
        if (!(first_symbol inside {symbols})) begin
          symbols.push_back(first_symbol);
          values.push_back(8'($urandom_range(1, 255)));
        end
      end
      if (count == 2 && symbols[0] / 2 == symbols[1] / 2) begin
        symbols[1] = (symbols[1] + 2) % NUM_SYMBOLS;
      end
      send($sformatf("%0d symbols", count), random_gap());
    end

    // three and four symbols that cover whole pins
    for (int n = 0; n < 500; n++) begin
      pin_a = $urandom_range(NUM_PINS - 1);
      pin_b = (pin_a + $urandom_range(1, NUM_PINS - 1)) % NUM_PINS;
      symbols = '{2 * pin_a, 2 * pin_a + 1, 2 * pin_b + $urandom_range(1)};
      values = '{8'($urandom_range(1, 255)), 8'($urandom_range(1, 255)), 8'($urandom_range(1, 255))};
      if (n % 2 == 1) begin
        symbols.push_back(symbols[2] ^ 1);
        values.push_back(8'($urandom_range(1, 255)));
      end
      send($sformatf("pins %0d and %0d", pin_a, pin_b), random_gap());
    end
    drain();

    // eight-symbol errors whose only nonzero syndrome is S_k: the product
    // of (x + alpha^j) over the other seven roots, shifted by m symbols
    for (int k = 0; k < 8; k++) begin
      single_syndrome_error(k, one_root);
      for (int m = 0; m <= NUM_DATA_SYMBOLS; m += 16) begin
        symbols = {};
        values = {};
        for (int d = 0; d < 8; d++) begin
          symbols.push_back(NUM_SYMBOLS - 1 - d - m);
          values.push_back(one_root[d]);
        end
        send($sformatf("S_%0d alone, shift %0d", k, m), random_gap());
      end
    end
    drain();

    // reset with codewords in flight
    symbols = '{5};
    values = '{8'h40};
    repeat (3) send("in flight at reset");
    @(posedge clk);
    monitors_on = 1'b0;
    @(negedge clk);
    s0_valid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    if (syndrome_busy || locator_busy || error_value_busy || tag_write_enable) begin
      fail("valid held through reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    syndrome_queue = {};
    write_queue = {};
    class_queue = {};
    sent = written;
    idle(3);
    if (syndrome_busy || locator_busy || error_value_busy || tag_write_enable) begin
      fail("valid after reset with nothing sent");
    end
    monitors_on = 1'b1;
    symbols = '{2, 3};
    values = '{8'h11, 8'h22};
    send("first after reset");
    drain();

    $display("datapath: %0d codewords written: %0d clean, %0d pin, %0d slow; %0d cycles, %0d with the clock stopped",
             written, class_counts[0], class_counts[1], class_counts[2], cycle, stopped_edges);
    if (stopped_edges == 0) begin
      fail("the gated clock never stopped");
    end
    if (failures != 0 || written != sent) begin
      $fatal(1, "BENCH FAIL: %0d failures, %0d of %0d codewords written", failures, written, sent);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
