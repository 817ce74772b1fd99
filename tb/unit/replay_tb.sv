module replay_tb #(
  parameter int NUM_ENGINES = 2
);
  import rsd_pkg::*;

  localparam int RECORDS = 8192;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int LATENCY = 7;
  localparam int QUEUE_DEPTH = 4;

  localparam int KIND_CLEAN = 0;
  localparam int KIND_PIN = 1;
  localparam int KIND_SLOW = 2;
  localparam int KIND_GAP = 3;

  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_BUSY = 1;
  localparam int ENGINE_DONE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // stage interface driven by the bench
  logic                     s0_valid;
  logic [ENTRY_BITS-1:0]    s0_entry;
  logic [CODEWORD_BITS-1:0] s0_data;
  logic                     s2_valid;
  logic [ENTRY_BITS-1:0]    s2_entry;
  logic [SYNDROME_BITS-1:0] s2_syndrome;
  logic                     tag_write_enable;
  logic [ENTRY_BITS-1:0]    tag_write_address;
  logic [63:0]              tag_write_data;
  logic                     s4_valid;
  logic [ENTRY_BITS-1:0]    s4_entry;
  logic [1:0]               s4_class;

  // replay buffer
  logic                     head_known;
  logic                     head_slow;
  logic                     release_read;
  logic [CODEWORD_BITS-1:0] codeword_read_data;
  logic [63:0]              tag_read_data;
  logic [POINTER_BITS-1:0]  known_pointer;
  logic [ENTRIES-1:0]       slow_flags;
  logic                     syndrome_read_enable;
  logic [ENTRY_BITS-1:0]    syndrome_read_address;
  logic [SYNDROME_BITS-1:0] syndrome_read_data;
  logic [7:0]               occupancy;
  logic                     sch_credit;

  // engines
  logic [NUM_ENGINES-1:0]    engine_idle;
  logic [NUM_ENGINES-1:0]    engine_start;
  logic [SYNDROME_BITS-1:0]  engine_syndrome;
  logic [NUM_ENGINES-1:0]    engine_done;
  logic [NUM_ENGINES-1:0]    engine_uncorrectable;
  logic [NUM_ENGINES*3-1:0]  engine_error_count;
  logic [NUM_ENGINES*28-1:0] engine_error_position;
  logic [NUM_ENGINES*32-1:0] engine_error_value;
  logic [NUM_ENGINES-1:0]    engine_release_ack;

  // release
  logic                     release_clk;
  logic                     release_busy;
  logic                     rel_valid;
  logic [TAG_BITS-1:0]      rel_tag;
  logic [1:0]               rel_status;
  logic [DATA_BITS-1:0]     rel_data;
  logic                     sch_reread_valid;
  logic [TAG_BITS-1:0]      sch_reread_tag;
  logic                     sch_reread_ready;
  logic                     event_valid;
  logic [1:0]               event_status;
  logic [5:0]               event_pin;
  logic [TAG_BITS-1:0]      event_tag;

  rsd_replay_buffer u_replay_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .s0_valid(s0_valid),
    .s0_entry(s0_entry),
    .s0_data(s0_data),
    .s2_valid(s2_valid),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .s4_valid(s4_valid),
    .s4_entry(s4_entry),
    .s4_class(s4_class),
    .head_known(head_known),
    .head_slow(head_slow),
    .release_read(release_read),
    .codeword_read_data(codeword_read_data),
    .tag_read_data(tag_read_data),
    .known_pointer(known_pointer),
    .slow_flags(slow_flags),
    .syndrome_read_enable(syndrome_read_enable),
    .syndrome_read_address(syndrome_read_address),
    .syndrome_read_data(syndrome_read_data),
    .occupancy(occupancy),
    .sch_credit(sch_credit)
  );

  rsd_slow_dispatch #(.NUM_ENGINES(NUM_ENGINES)) u_slow_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .known_pointer(known_pointer),
    .slow_flags(slow_flags),
    .syndrome_read_enable(syndrome_read_enable),
    .syndrome_read_address(syndrome_read_address),
    .syndrome_read_data(syndrome_read_data),
    .engine_idle(engine_idle),
    .engine_start(engine_start),
    .engine_syndrome(engine_syndrome)
  );

  // release runs on its own gated clock, as at the top
  rsd_clock_gate u_release_gate (
    .clk(clk),
    .enable(head_known | release_busy | ~rst_n),
    .scan_en(1'b0),
    .gclk(release_clk)
  );

  rsd_release #(.NUM_ENGINES(NUM_ENGINES)) u_release (
    .clk(release_clk),
    .rst_n(rst_n),
    .head_known(head_known),
    .head_slow(head_slow),
    .release_read(release_read),
    .codeword_read_data(codeword_read_data[DATA_BITS-1:0]),
    .tag_read_data(tag_read_data),
    .engine_done(engine_done),
    .engine_uncorrectable(engine_uncorrectable),
    .engine_error_count(engine_error_count),
    .engine_error_position(engine_error_position),
    .engine_error_value(engine_error_value),
    .engine_release_ack(engine_release_ack),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_status(rel_status),
    .rel_data(rel_data),
    .sch_reread_valid(sch_reread_valid),
    .sch_reread_tag(sch_reread_tag),
    .sch_reread_ready(sch_reread_ready),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .busy(release_busy)
  );

  // codeword records, indexed by id modulo RECORDS
  logic [11:0]  record_tag [RECORDS];
  int           record_kind [RECORDS];
  bit           record_uncorrectable [RECORDS];
  logic [5:0]   record_pin [RECORDS];
  logic [7:0]   record_e1 [RECORDS];
  logic [7:0]   record_e2 [RECORDS];
  logic [575:0] record_sent [RECORDS];
  logic [575:0] record_raw [RECORDS];
  logic [2:0]   record_count [RECORDS];
  logic [27:0]  record_positions [RECORDS];
  logic [31:0]  record_values [RECORDS];
  int           record_latency [RECORDS];
  int           record_issue_cycle [RECORDS];
  bit           record_exact_latency [RECORDS];

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // codewords
  function automatic logic [575:0] random_codeword();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [7:0] random_nonzero_byte();
    return 8'($urandom_range(255, 1));
  endfunction

  task automatic make_codeword(input int id, input int kind, input bit uncorrectable,
                               input int pin, input int latency, input bit exact_latency);
    int index;
    int position;
    bit taken [NUM_SYMBOLS];
    logic [575:0] raw;
    index = id % RECORDS;
    record_tag[index] = id[11:0];
    record_kind[index] = kind;
    record_uncorrectable[index] = uncorrectable;
    record_sent[index] = random_codeword();
    record_latency[index] = latency;
    record_exact_latency[index] = exact_latency;
    record_pin[index] = '0;
    record_e1[index] = '0;
    record_e2[index] = '0;
    record_count[index] = '0;
    record_positions[index] = '0;
    record_values[index] = '0;
    raw = record_sent[index];

    if (kind == KIND_PIN) begin
      if (pin < 0) begin
        pin = $urandom_range(NUM_PINS - 1, 0);
      end
      record_pin[index] = 6'(pin);
      record_e1[index] = 8'($urandom());
      record_e2[index] = (record_e1[index] == 8'h00) ? random_nonzero_byte() : 8'($urandom());
      raw[16*pin +: 8] = raw[16*pin +: 8] ^ record_e1[index];
      raw[16*pin+8 +: 8] = raw[16*pin+8 +: 8] ^ record_e2[index];
    end

    if (kind == KIND_SLOW) begin
      for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
        taken[symbol] = 1'b0;
      end
      record_count[index] = 3'($urandom_range(MAX_ERRORS, 1));
      for (int error = 0; error < int'(record_count[index]); error++) begin
        do begin
          position = $urandom_range(NUM_SYMBOLS - 1, 0);
        end while (taken[position]);
        taken[position] = 1'b1;
        record_positions[index][7*error +: 7] = 7'(position);
        record_values[index][8*error +: 8] = random_nonzero_byte();
        raw[8*position +: 8] = raw[8*position +: 8] ^ record_values[index][8*error +: 8];
      end
      // positions past the count hold junk that release must ignore
      for (int error = int'(record_count[index]); error < MAX_ERRORS; error++) begin
        record_positions[index][7*error +: 7] = 7'($urandom_range(NUM_DATA_SYMBOLS - 1, 0));
        record_values[index][8*error +: 8] = random_nonzero_byte();
      end
    end
    record_raw[index] = raw;
  endtask

  function automatic logic [1:0] expected_status(input int index);
    if (record_kind[index] == KIND_SLOW) begin
      return record_uncorrectable[index] ? STATUS_UNCORRECTABLE : STATUS_SYMBOL;
    end
    return record_kind[index] == KIND_PIN ? STATUS_PIN : STATUS_CLEAN;
  endfunction

  function automatic logic [511:0] expected_data(input int index);
    if (expected_status(index) == STATUS_UNCORRECTABLE) begin
      return record_raw[index][511:0];
    end
    return record_sent[index][511:0];
  endfunction

  function automatic logic [63:0] tag_word(input int index);
    logic [63:0] word;
    word = 64'h5a5a_5a50_0000_0000;
    word[TAG_WORD_TAG_LSB +: 12] = record_tag[index];
    word[TAG_WORD_CLASS_LSB +: 2] = 2'(record_kind[index]);
    word[TAG_WORD_PIN_LSB +: 6] = record_pin[index];
    word[TAG_WORD_E1_LSB +: 8] = record_e1[index];
    word[TAG_WORD_E2_LSB +: 8] = record_e2[index];
    return word;
  endfunction

  function automatic logic [63:0] syndrome_of(input int id);
    return {~id, id};
  endfunction

  // traffic settings, changed by the scenarios at the falling edge
  int plan_kind [$];
  bit plan_uncorrectable [$];
  int plan_pin [$];
  int plan_latency [$];
  bit random_traffic = 1'b0;
  int issue_percent = 100;
  int slow_percent = 30;
  int pin_percent = 20;
  int uncorrectable_percent = 30;
  int latency_min = 1;
  int latency_max = 24;
  int ready_mode = 1;
  bit exact_latency = 1'b0;

  // bench state
  int credits = 0;
  int tail = 0;
  int next_id = 0;
  bit stage_valid [5];
  int stage_id [5];
  int stage_entry [5];
  int release_order [$];
  int engine_order [$];
  logic [11:0] reread_expected [$];
  int engine_state [NUM_ENGINES];
  int engine_id [NUM_ENGINES];
  int engine_left [NUM_ENGINES];
  int edges_in_reset = 0;
  int edges_out_of_reset = 0;
  int first_credit_edge = -1;
  int credits_received = 0;
  int releases = 0;
  int released_after_reset = 0;
  int status_count [4];
  int latency_exact_count = 0;
  int longest_release_run = 0;
  int release_run = 0;
  int max_occupancy = 0;
  int max_reread_queued = 0;
  int reread_stalls = 0;
  int push_pop_together = 0;
  int classified_while_held = 0;
  int classified_while_advancing = 0;
  bit event_seen = 1'b0;

  // stage interface
  always_comb begin
    s0_valid = stage_valid[0];
    s0_entry = ENTRY_BITS'(stage_entry[0]);
    s0_data = record_raw[stage_id[0] % RECORDS];
    s2_valid = stage_valid[2];
    s2_entry = ENTRY_BITS'(stage_entry[2]);
    s2_syndrome = syndrome_of(stage_id[2]);
    tag_write_enable = stage_valid[3];
    tag_write_address = ENTRY_BITS'(stage_entry[3]);
    tag_write_data = tag_word(stage_id[3] % RECORDS);
    s4_valid = stage_valid[4];
    s4_entry = ENTRY_BITS'(stage_entry[4]);
    s4_class = 2'(record_kind[stage_id[4] % RECORDS]);
  end

  // engine outputs, junk unless done
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_idle[engine] = engine_state[engine] == ENGINE_IDLE;
      engine_done[engine] = engine_state[engine] == ENGINE_DONE;
      if (engine_state[engine] == ENGINE_DONE) begin
        engine_uncorrectable[engine] = record_uncorrectable[engine_id[engine] % RECORDS];
        engine_error_count[3*engine +: 3] = record_count[engine_id[engine] % RECORDS];
        engine_error_position[28*engine +: 28] = record_positions[engine_id[engine] % RECORDS];
        engine_error_value[32*engine +: 32] = record_values[engine_id[engine] % RECORDS];
      end else begin
        engine_uncorrectable[engine] = 1'b1;
        engine_error_count[3*engine +: 3] = 3'd4;
        engine_error_position[28*engine +: 28] = 28'h0204081;
        engine_error_value[32*engine +: 32] = 32'hffff_ffff;
      end
    end
  end

  function automatic bit engines_idle();
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (engine_state[engine] != ENGINE_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // checks, engines and scheduler, all on the rising edge
  always @(posedge clk) begin
    int index;
    int id;
    bit issue;
    int kind;
    bit uncorrectable;
    int pin;
    int latency;
    int dice;
    bit popped;

    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: %0d cycles", cycle);
    end

    if (!rst_n) begin
      // outputs settle at the first edge in reset
      if (edges_in_reset > 0 && (rel_valid !== 1'b0 || sch_reread_valid !== 1'b0 || sch_credit !== 1'b0)) begin
        fail("release or credit outputs valid in reset");
      end
      edges_in_reset++;
      edges_out_of_reset = 0;
      first_credit_edge = -1;
      credits_received = 0;
      released_after_reset = 0;
      credits = 0;
      tail = 0;
      release_order.delete();
      engine_order.delete();
      reread_expected.delete();
      event_seen = 1'b0;
      release_run = 0;
      for (int stage = 0; stage < 5; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        engine_state[engine] <= ENGINE_IDLE;
      end
    end else begin
      edges_in_reset = 0;
      // release port, one cycle after its event
      if (rel_valid !== event_seen) begin
        fail("rel_valid not one cycle after event_valid");
      end
      if (rel_valid === 1'b1) begin
        if (release_order.size() == 0) begin
          fail("release with nothing outstanding");
        end else begin
          id = release_order.pop_front();
          index = id % RECORDS;
          if (rel_tag !== record_tag[index]) begin
            fail($sformatf("rel_tag %h, expected %h", rel_tag, record_tag[index]));
          end
          if (rel_status !== expected_status(index)) begin
            fail($sformatf("tag %h status %0d, expected %0d", rel_tag, rel_status, expected_status(index)));
          end
          if (rel_data !== expected_data(index)) begin
            fail($sformatf("tag %h data differs from the data sent", rel_tag));
          end
          if (cycle - record_issue_cycle[index] < LATENCY) begin
            fail($sformatf("tag %h released after %0d cycles", rel_tag, cycle - record_issue_cycle[index]));
          end
          if (record_exact_latency[index]) begin
            latency_exact_count++;
            if (cycle - record_issue_cycle[index] != LATENCY) begin
              fail($sformatf("tag %h latency %0d with nothing pending", rel_tag, cycle - record_issue_cycle[index]));
            end
          end
          if (rel_status === STATUS_UNCORRECTABLE) begin
            reread_expected.push_back(rel_tag);
          end
          status_count[rel_status]++;
          releases++;
          released_after_reset++;
        end
        release_run++;
        if (release_run > longest_release_run) begin
          longest_release_run = release_run;
        end
      end else begin
        release_run = 0;
      end

      // counter events and the raw codeword, one cycle ahead of the release
      event_seen = event_valid === 1'b1;
      if (event_valid === 1'b1) begin
        if (release_order.size() == 0) begin
          fail("event with nothing outstanding");
        end else begin
          index = release_order[0] % RECORDS;
          if (event_tag !== record_tag[index] || event_status !== expected_status(index)) begin
            fail($sformatf("event tag %h status %0d, expected %h %0d", event_tag, event_status,
                           record_tag[index], expected_status(index)));
          end
          if (record_kind[index] == KIND_PIN && event_pin !== record_pin[index]) begin
            fail("event pin differs");
          end
          if (codeword_read_data !== record_raw[index]) begin
            fail("raw codeword at the event differs");
          end
        end
      end

      // re-read requests, in order, one per status 3 release
      if (reread_expected.size() > max_reread_queued) begin
        max_reread_queued = reread_expected.size();
      end
      if (reread_expected.size() > QUEUE_DEPTH) begin
        fail("more than four re-reads outstanding");
      end
      if (sch_reread_valid !== (reread_expected.size() != 0)) begin
        fail($sformatf("sch_reread_valid %b with %0d re-reads expected", sch_reread_valid, reread_expected.size()));
      end
      popped = 1'b0;
      if (sch_reread_valid === 1'b1 && sch_reread_ready === 1'b1 && reread_expected.size() != 0) begin
        if (sch_reread_tag !== reread_expected[0]) begin
          fail($sformatf("re-read tag %h, expected %h", sch_reread_tag, reread_expected[0]));
        end
        void'(reread_expected.pop_front());
        popped = 1'b1;
      end
      if (popped && event_valid === 1'b1 && event_status === STATUS_UNCORRECTABLE) begin
        push_pop_together++;
      end
      if (head_known && head_slow && (engine_done & u_release.engine_turn) != '0 && !release_read) begin
        reread_stalls++;
      end

      // no credit before the fourth edge out of reset, then 128 in a row
      if (sch_credit === 1'b1) begin
        credits_received++;
        credits++;
        if (first_credit_edge < 0) begin
          first_credit_edge = edges_out_of_reset;
          if (edges_out_of_reset != 4) begin
            fail($sformatf("first credit at edge %0d out of reset, not 4", edges_out_of_reset));
          end
        end
      end
      if (edges_out_of_reset >= 4 && edges_out_of_reset < 4 + ENTRIES && sch_credit !== 1'b1) begin
        fail("initial credits not one a cycle");
      end
      if (credits > ENTRIES) begin
        fail("scheduler holds more credits than entries");
      end
      if (credits_received > ENTRIES + released_after_reset) begin
        fail("more credits than initial credits and releases");
      end
      edges_out_of_reset++;

      // the head lookahead takes the class from S4 in these two cases
      if (s4_valid && !release_read && s4_entry == u_replay_buffer.head_pointer[ENTRY_BITS-1:0]) begin
        classified_while_held++;
      end
      if (s4_valid && release_read && s4_entry == u_replay_buffer.head_after[ENTRY_BITS-1:0]) begin
        classified_while_advancing++;
      end

      if (int'(occupancy) > max_occupancy) begin
        max_occupancy = int'(occupancy);
      end
      if (occupancy > 8'(ENTRIES)) begin
        fail("occupancy over 128");
      end

      // engines
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (engine_start[engine] === 1'b1) begin
          id = engine_syndrome[31:0];
          if (engine_state[engine] != ENGINE_IDLE) begin
            fail("start of a busy engine");
          end
          if (engine_syndrome !== syndrome_of(id)) begin
            fail("engine syndrome is not one the bench wrote");
          end
          if (engine_order.size() == 0 || engine_order[0] != id) begin
            fail($sformatf("engine %0d got codeword %0d out of order", engine, id));
          end else begin
            void'(engine_order.pop_front());
          end
          engine_id[engine] <= id;
          if (record_latency[id % RECORDS] <= 1) begin
            engine_state[engine] <= ENGINE_DONE;
          end else begin
            engine_state[engine] <= ENGINE_BUSY;
            engine_left[engine] <= record_latency[id % RECORDS] - 1;
          end
        end else if (engine_state[engine] == ENGINE_BUSY) begin
          engine_left[engine] <= engine_left[engine] - 1;
          if (engine_left[engine] == 1) begin
            engine_state[engine] <= ENGINE_DONE;
          end
        end
        if (engine_release_ack[engine] === 1'b1) begin
          if (engine_state[engine] != ENGINE_DONE) begin
            fail("result taken from an engine that is not done");
          end
          engine_state[engine] <= ENGINE_IDLE;
        end
      end

      // scheduler sends a read only against a credit
      issue = 1'b0;
      kind = KIND_CLEAN;
      uncorrectable = 1'b0;
      pin = -1;
      latency = 1;
      if (credits > 0) begin
        if (plan_kind.size() != 0) begin
          kind = plan_kind.pop_front();
          issue = kind != KIND_GAP;
          uncorrectable = plan_uncorrectable.pop_front();
          pin = plan_pin.pop_front();
          latency = plan_latency.pop_front();
        end else if (random_traffic && $urandom_range(99, 0) < issue_percent) begin
          issue = 1'b1;
          dice = $urandom_range(99, 0);
          kind = dice < slow_percent ? KIND_SLOW : dice < slow_percent + pin_percent ? KIND_PIN : KIND_CLEAN;
          uncorrectable = $urandom_range(99, 0) < uncorrectable_percent;
          latency = $urandom_range(latency_max, latency_min);
        end
      end
      if (issue) begin
        id = next_id;
        next_id++;
        make_codeword(id, kind, uncorrectable, pin, latency, exact_latency);
        record_issue_cycle[id % RECORDS] = cycle;
        release_order.push_back(id);
        if (kind == KIND_SLOW) begin
          engine_order.push_back(id);
        end
        credits--;
      end
      stage_valid[0] <= issue;
      stage_id[0] <= id;
      stage_entry[0] <= tail % ENTRIES;
      if (issue) begin
        tail++;
      end
      for (int stage = 1; stage < 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_id[stage] <= stage_id[stage - 1];
        stage_entry[stage] <= stage_entry[stage - 1];
      end
    end

    case (ready_mode)
      0: sch_reread_ready <= 1'b0;
      1: sch_reread_ready <= 1'b1;
      default: sch_reread_ready <= 1'($urandom_range(1, 0));
    endcase
    cycle++;
  end

  // scenario steps
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic plan(input int kind, input bit uncorrectable, input int pin, input int latency);
    plan_kind.push_back(kind);
    plan_uncorrectable.push_back(uncorrectable);
    plan_pin.push_back(pin);
    plan_latency.push_back(latency);
  endtask

  function automatic bit drained();
    return plan_kind.size() == 0 && release_order.size() == 0 && reread_expected.size() == 0
           && engines_idle() && credits == ENTRIES && occupancy == 8'd0
           && !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !stage_valid[3] && !stage_valid[4];
  endfunction

  task automatic drain(input string name, input int limit);
    int waited;
    random_traffic = 1'b0;
    waited = 0;
    while (!drained() && waited < limit) begin
      step(1);
      waited++;
    end
    // the last credits return a few cycles after the last release
    step(4);
    if (!drained()) begin
      fail($sformatf("%s: not drained after %0d cycles (order %0d, re-reads %0d, credits %0d, occupancy %0d)",
                     name, limit, release_order.size(), reread_expected.size(), credits, occupancy));
    end
    if (credits_received != ENTRIES + released_after_reset) begin
      fail($sformatf("%s: %0d credits for %0d releases", name, credits_received, released_after_reset));
    end
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  task automatic report(input string name);
    $display("%s: cycle %0d, releases %0d, status 0/1/2/3 %0d/%0d/%0d/%0d, errors %0d", name, cycle, releases,
             status_count[0], status_count[1], status_count[2], status_count[3], errors);
  endtask

  int mark;
  int released_mark;
  int done_cycles;

  initial begin
    sch_reread_ready = 1'b1;
    for (int stage = 0; stage < 5; stage++) begin
      stage_valid[stage] = 1'b0;
      stage_id[stage] = 0;
      stage_entry[stage] = 0;
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_state[engine] = ENGINE_IDLE;
      engine_id[engine] = 0;
      engine_left[engine] = 0;
    end
    for (int status = 0; status < 4; status++) begin
      status_count[status] = 0;
    end

    // reset and the 128 initial credits
    reset(4);
    step(4 + ENTRIES + 8);
    if (credits != ENTRIES || first_credit_edge != 4) begin
      fail($sformatf("initial credits %0d, first at edge %0d", credits, first_credit_edge));
    end
    report("initial credits");

    // latency with nothing pending, clean and pin on data and check symbols
    exact_latency = 1'b1;
    plan(KIND_CLEAN, 1'b0, -1, 1);
    step(12);
    plan(KIND_PIN, 1'b0, 5, 1);
    step(12);
    plan(KIND_PIN, 1'b0, 33, 1);
    step(12);
    plan(KIND_PIN, 1'b0, 0, 1);
    plan(KIND_PIN, 1'b0, 31, 1);
    step(12);
    drain("latency", 100);
    report("latency 7, nothing pending");

    // one a cycle sustained, with each slot written again soon after release
    for (int count = 0; count < 400; count++) begin
      plan(count % 3 == 0 ? KIND_PIN : KIND_CLEAN, 1'b0, -1, 1);
    end
    step(420);
    exact_latency = 1'b0;
    drain("sustained", 100);
    if (longest_release_run < 400) begin
      fail($sformatf("longest run of back-to-back releases %0d, expected 400", longest_release_run));
    end
    report("one a cycle sustained");

    // a slow codeword at an empty head waits for its engine
    plan(KIND_SLOW, 1'b0, -1, 12);
    plan(KIND_CLEAN, 1'b0, -1, 1);
    step(40);
    plan(KIND_SLOW, 1'b1, -1, 3);
    plan(KIND_PIN, 1'b0, -1, 1);
    drain("slow at empty head", 100);
    report("slow at empty head");

    // engine 1 finishes before engine 0, fast codewords behind both
    plan(KIND_SLOW, 1'b0, -1, 20);
    plan(KIND_SLOW, 1'b0, -1, 2);
    plan(KIND_CLEAN, 1'b0, -1, 1);
    plan(KIND_PIN, 1'b0, -1, 1);
    plan(KIND_SLOW, 1'b1, -1, 1);
    plan(KIND_SLOW, 1'b0, -1, 24);
    plan(KIND_SLOW, 1'b0, -1, 1);
    plan(KIND_CLEAN, 1'b0, -1, 1);
    drain("engines out of order", 300);
    report("engines finish out of order");

    // The head is released in the cycle the next entry is classified, and
    // that entry is slow while its slot last held a fast codeword. The gap
    // that lines the two up is swept around the engine latency.
    for (int count = 0; count < ENTRIES; count++) begin
      plan(KIND_CLEAN, 1'b0, -1, 1);
    end
    drain("clear slow flags", 300);
    mark = classified_while_advancing;
    for (int gap = 2; gap < 12; gap++) begin
      plan(KIND_SLOW, 1'b0, -1, 5);
      plan(KIND_CLEAN, 1'b0, -1, 1);
      for (int count = 0; count < gap; count++) begin
        plan(KIND_GAP, 1'b0, -1, 1);
      end
      plan(KIND_SLOW, 1'b0, -1, 3);
      plan(KIND_PIN, 1'b0, -1, 1);
      drain("head advance bypass", 200);
    end
    if (classified_while_advancing == mark) begin
      fail("no release in the cycle the next entry was classified");
    end
    report("classified as the head moves");

    // Three re-read tags are queued with ready low, then two uncorrectable
    // codewords reach the head with both engines done. The first is released
    // and the second must wait for a slot.
    ready_mode = 0;
    plan(KIND_SLOW, 1'b1, -1, 1);
    plan(KIND_SLOW, 1'b1, -1, 1);
    plan(KIND_SLOW, 1'b1, -1, 1);
    step(40);
    if (reread_expected.size() != 3) begin
      fail($sformatf("%0d re-reads queued, expected 3", reread_expected.size()));
    end
    plan(KIND_SLOW, 1'b1, -1, 10);
    plan(KIND_SLOW, 1'b1, -1, 2);
    plan(KIND_CLEAN, 1'b0, -1, 1);
    released_mark = releases;
    step(60);
    if (releases != released_mark + 1 || reread_expected.size() != QUEUE_DEPTH) begin
      fail($sformatf("with ready low: %0d released, %0d queued", releases - released_mark, reread_expected.size()));
    end
    if ((engine_done & u_release.engine_turn) == '0) begin
      fail("the held codeword has no finished engine");
    end
    ready_mode = 1;
    drain("re-read reservation", 100);
    report("re-read reservation");

    // back-to-back uncorrectable codewords with ready toggling, so that
    // pushes and pops meet in one cycle
    ready_mode = 2;
    for (int count = 0; count < 200; count++) begin
      plan(KIND_SLOW, 1'b1, -1, 1 + count % 3);
    end
    drain("re-read toggling", 4000);
    if (push_pop_together == 0) begin
      fail("no cycle with a re-read push and pop together");
    end
    report("re-read push and pop");

    // buffer full of slow codewords, scheduler out of credits
    ready_mode = 2;
    for (int count = 0; count < 3 * ENTRIES; count++) begin
      plan(KIND_SLOW, count % 4 == 0, -1, 24);
    end
    drain("buffer full", 10000);
    if (max_occupancy != ENTRIES) begin
      fail($sformatf("buffer peaked at %0d entries", max_occupancy));
    end
    report("buffer full, all slow");

    // random mix
    random_traffic = 1'b1;
    issue_percent = 70;
    ready_mode = 2;
    step(20000);
    drain("random mix", 10000);
    report("random mix");

    // rst_n in mid-traffic, with engines busy and re-reads queued
    random_traffic = 1'b1;
    issue_percent = 90;
    ready_mode = 0;
    step(300);
    if (engines_idle() || reread_expected.size() == 0 || occupancy == 8'd0) begin
      fail("reset case started without busy engines, queued re-reads and entries");
    end
    random_traffic = 1'b0;
    plan_kind.delete();
    plan_uncorrectable.delete();
    plan_pin.delete();
    plan_latency.delete();
    reset(2);
    ready_mode = 2;
    step(4 + ENTRIES + 8);
    if (credits != ENTRIES || occupancy != 8'd0) begin
      fail($sformatf("after reset: %0d credits, occupancy %0d", credits, occupancy));
    end
    random_traffic = 1'b1;
    issue_percent = 80;
    step(3000);
    drain("after reset", 10000);
    report("reset in mid-traffic");

    $display("releases %0d, exact latency checks %0d, longest run %0d, peak occupancy %0d, peak re-reads %0d",
             releases, latency_exact_count, longest_release_run, max_occupancy, max_reread_queued);
    $display("cycles a slow head waited on a done engine %0d, re-read push with pop %0d",
             reread_stalls, push_pop_together);
    $display("head classified while held %0d, while the head moved %0d",
             classified_while_held, classified_while_advancing);
    if (classified_while_held == 0 || classified_while_advancing == 0) begin
      fail("a head class bypass was never used");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
