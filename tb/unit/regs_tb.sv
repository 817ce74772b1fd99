module regs_tb #(
  parameter real CORE_PERIOD = 0.889
);
  timeunit 1ns;
  timeprecision 1ps;

  import rsd_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real CORE_RESET_MIN = 200.0;
  localparam real APB_RESET_MIN = 50.0;
  localparam int NARROW_BITS = 10;
  localparam int RANDOM_TRANSFERS = 3000;
  localparam int WAIT_LIMIT = 64;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CLOCK_SELECT = 12'h004;
  localparam logic [11:0] ADDRESS_CLOCK_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h100;
  localparam logic [11:0] ADDRESS_STATUS = 12'h104;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h108;
  localparam logic [11:0] ADDRESS_CLASS_COUNT = 12'h110;
  localparam logic [11:0] ADDRESS_PIN_ERRORS = 12'h140;
  localparam logic [11:0] ADDRESS_LOG_STATUS = 12'h180;
  localparam logic [11:0] ADDRESS_LOG_DATA = 12'h200;

  localparam logic [31:0] CLEAR_CLASSES = 32'h1;
  localparam logic [31:0] CLEAR_PINS = 32'h2;
  localparam logic [31:0] CLEAR_LOG = 32'h4;
  localparam logic [31:0] CLEAR_DROPS = 32'h8;
  localparam logic [31:0] CLEAR_ALL = 32'hf;

  // clocks, asynchronous, pclk starting at a random phase
  logic pclk = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    #($urandom_range(9999) * 0.001);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // block inputs
  logic                     rst_n = 1'b1;
  logic                     presetn = 1'b1;
  logic                     apb_psel = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'b0;
  logic [11:0]              apb_paddr = '0;
  logic [31:0]              apb_pwdata = '0;
  logic                     hbm_on = 1'b0;
  logic                     soc_on = 1'b0;
  logic                     event_valid = 1'b0;
  logic [1:0]               event_status = '0;
  logic [5:0]               event_pin = '0;
  logic [TAG_BITS-1:0]      event_tag = '0;
  logic [CODEWORD_BITS-1:0] event_codeword = '0;
  logic                     read_dropped = 1'b0;
  logic [7:0]               occupancy = '0;
  logic [7:0]               credits_held = '0;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        select_soc;

  // resets, built as in the top
  logic power_on_reset_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_power_on_rst_n;
  logic core_reset_seen_in_pclk_n;
  logic apb_reset_seen_in_core_n;
  logic bridge_pclk_rst_n;
  logic bridge_core_rst_n;

  assign power_on_reset_n = rst_n | presetn;

  // A synchronizer whose first stage resolves to the old value sees its
  // input one cycle late. Each one is made late or not at random, drawn
  // again at every reset edge.
  bit   late_core_reset;
  bit   late_apb_reset;
  bit   late_power_on;
  bit   late_core_in_pclk;
  bit   late_apb_in_core;
  logic rst_n_core_delayed;
  logic presetn_core_delayed;
  logic rst_n_pclk_delayed;
  logic presetn_pclk_delayed;
  logic power_on_pclk_delayed;
  int   late_draws = 0;
  int   late_forced = -1;
  int   late_forced_apb_reset = -1;
  int   late_forced_power_on = -1;

  always @(posedge clk_core) begin
    rst_n_core_delayed <= rst_n;
    presetn_core_delayed <= presetn;
  end

  always @(posedge pclk) begin
    rst_n_pclk_delayed <= rst_n;
    presetn_pclk_delayed <= presetn;
    power_on_pclk_delayed <= power_on_reset_n;
  end

  always @(posedge rst_n or negedge rst_n or posedge presetn or negedge presetn) begin
    late_core_reset = 1'($urandom_range(1));
    late_apb_reset = 1'($urandom_range(1));
    late_power_on = 1'($urandom_range(1));
    late_core_in_pclk = 1'($urandom_range(1));
    late_apb_in_core = 1'($urandom_range(1));
    if (late_forced >= 0) begin
      late_apb_in_core = 1'(late_forced);
    end
    if (late_forced_apb_reset >= 0) begin
      late_apb_reset = 1'(late_forced_apb_reset);
    end
    if (late_forced_power_on >= 0) begin
      late_power_on = 1'(late_forced_power_on);
    end
    late_draws++;
  end

  rsd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_n & (rst_n_core_delayed | ~late_core_reset)),
    .rst_out_n(core_rst_n)
  );

  rsd_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn & (presetn_pclk_delayed | ~late_apb_reset)),
    .rst_out_n(apb_rst_n)
  );

  rsd_reset_sync u_apb_power_on_reset (
    .clk(pclk),
    .rst_in_n(power_on_reset_n & (power_on_pclk_delayed | ~late_power_on)),
    .rst_out_n(apb_power_on_rst_n)
  );

  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_in_pclk (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(late_core_in_pclk ? rst_n_pclk_delayed : rst_n),
    .q(core_reset_seen_in_pclk_n)
  );

  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_in_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(late_apb_in_core ? presetn_core_delayed : presetn),
    .q(apb_reset_seen_in_core_n)
  );

  assign bridge_pclk_rst_n = apb_rst_n & core_reset_seen_in_pclk_n;
  assign bridge_core_rst_n = core_rst_n & apb_reset_seen_in_core_n;

  // units
  logic        bridge_request;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_done;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        counters_busy;
  logic        counters_enable;
  logic        counters_clk;

  rsd_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .power_on_rst_n(apb_power_on_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .select_soc(select_soc),
    .hbm_on(hbm_on),
    .soc_on(soc_on),
    .core_in_reset(~core_reset_seen_in_pclk_n),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_done(bridge_done),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error)
  );

  rsd_apb_bridge u_bridge (
    .pclk(pclk),
    .pclk_rst_n(bridge_pclk_rst_n),
    .clk_core(clk_core),
    .core_rst_n(bridge_core_rst_n),
    .request(bridge_request),
    .request_write(bridge_write),
    .request_address(bridge_address),
    .request_write_data(bridge_write_data),
    .request_done(bridge_done),
    .request_read_data(bridge_read_data),
    .request_error(bridge_error),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  assign counters_enable = event_valid | read_dropped | access_valid | counters_busy | ~core_rst_n;

  rsd_clock_gate u_counters_gate (
    .clk(clk_core),
    .enable(counters_enable),
    .scan_en(1'b0),
    .gclk(counters_clk)
  );

  rsd_counters u_counters (
    .clk(counters_clk),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .event_codeword(event_codeword),
    .read_dropped(read_dropped),
    .occupancy(occupancy),
    .credits_held(credits_held),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .busy(counters_busy)
  );

  // The same counters on the free-running clock. A difference shows a cycle
  // in which a register changed with the gate closed.
  logic        free_done;
  logic [31:0] free_read_data;
  logic        free_error;
  logic        free_busy;

  rsd_counters u_free (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .event_codeword(event_codeword),
    .read_dropped(read_dropped),
    .occupancy(occupancy),
    .credits_held(credits_held),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(free_done),
    .access_read_data(free_read_data),
    .access_error(free_error),
    .busy(free_busy)
  );

  // Narrow class and drop counters, so that saturation is reached with a
  // thousand events instead of four billion.
  logic        narrow_done;
  logic [31:0] narrow_read_data;
  logic        narrow_error;
  logic        narrow_busy;

  rsd_counters #(.COUNT_BITS(NARROW_BITS)) u_narrow (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .event_codeword(event_codeword),
    .read_dropped(read_dropped),
    .occupancy(occupancy),
    .credits_held(credits_held),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(narrow_done),
    .access_read_data(narrow_read_data),
    .access_error(narrow_error),
    .busy(narrow_busy)
  );

  logic [31:0] narrow_last;

  always @(posedge clk_core) begin
    if (narrow_done) narrow_last = narrow_read_data;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.3f ns: %s", $realtime, message);
  endtask

  // register map
  function automatic bit core_address_valid(input logic [11:0] address);
    if (address == ADDRESS_CONTROL || address == ADDRESS_STATUS || address == ADDRESS_DROP_COUNT) return 1'b1;
    if (address >= ADDRESS_CLASS_COUNT && address <= ADDRESS_CLASS_COUNT + 12'hc && address[1:0] == 2'b00) return 1'b1;
    if (address >= ADDRESS_PIN_ERRORS && address < ADDRESS_PIN_ERRORS + 12'(4 * NUM_PINS / 4) && address[1:0] == 2'b00) return 1'b1;
    if (address == ADDRESS_LOG_STATUS) return 1'b1;
    if (address >= ADDRESS_LOG_DATA && address < ADDRESS_LOG_DATA + 12'(CODEWORD_BITS / 8) && address[1:0] == 2'b00) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit local_address_valid(input logic [11:0] address);
    return address == ADDRESS_ID || address == ADDRESS_CLOCK_SELECT || address == ADDRESS_CLOCK_STATUS;
  endfunction

  function automatic bit is_core_address(input logic [11:0] address);
    return address >= 12'h100;
  endfunction

  // reference model of the counters, index 0 full width, 1 narrow
  longint unsigned          model_class [2][4];
  longint unsigned          model_drops [2];
  int                       model_pin [NUM_PINS];
  bit                       model_overflow;
  bit                       model_log_valid;
  logic [TAG_BITS-1:0]      model_log_tag;
  logic [CODEWORD_BITS-1:0] model_log_codeword;

  bit          expect_done;
  logic [31:0] expect_read_data [2];
  bit          expect_error;
  bit          core_checking = 1'b0;

  function automatic longint unsigned saturate_increment(input longint unsigned value, input int bits);
    longint unsigned limit;
    limit = (longint'(1) << bits) - 1;
    return value == limit ? value : value + 1;
  endfunction

  function automatic logic [31:0] model_read(input int width_index, input logic [11:0] address);
    if (address == ADDRESS_STATUS) return {8'd0, credits_held, occupancy, 6'd0, model_log_valid, model_overflow};
    if (address == ADDRESS_DROP_COUNT) return 32'(model_drops[width_index]);
    for (int status = 0; status < 4; status++) begin
      if (address == ADDRESS_CLASS_COUNT + 12'(4 * status)) return 32'(model_class[width_index][status]);
    end
    for (int word = 0; word < NUM_PINS / 4; word++) begin
      if (address == ADDRESS_PIN_ERRORS + 12'(4 * word)) begin
        return {8'(model_pin[4*word+3]), 8'(model_pin[4*word+2]), 8'(model_pin[4*word+1]), 8'(model_pin[4*word])};
      end
    end
    if (address == ADDRESS_LOG_STATUS) return model_log_valid ? {1'b1, 17'd0, STATUS_UNCORRECTABLE, model_log_tag} : 32'd0;
    for (int word = 0; word < CODEWORD_BITS / 32; word++) begin
      if (address == ADDRESS_LOG_DATA + 12'(4 * word)) return model_log_valid ? model_log_codeword[32*word +: 32] : 32'd0;
    end
    return 32'd0;
  endfunction

  always @(posedge clk_core) begin
    bit control;
    bit hit;

    if (!core_rst_n) begin
      for (int width_index = 0; width_index < 2; width_index++) begin
        model_drops[width_index] = 0;
        expect_read_data[width_index] = 32'd0;
        for (int status = 0; status < 4; status++) begin
          model_class[width_index][status] = 0;
        end
      end
      for (int pin = 0; pin < NUM_PINS; pin++) begin
        model_pin[pin] = 0;
      end
      model_overflow = 1'b0;
      model_log_valid = 1'b0;
      expect_done = 1'b0;
      expect_error = 1'b0;
      core_checking = 1'b1;
    end else begin
      // response to an access in this cycle, from the state before it
      hit = core_address_valid(access_address);
      expect_done = access_valid;
      expect_error = access_valid && !hit;
      for (int width_index = 0; width_index < 2; width_index++) begin
        expect_read_data[width_index] = (access_valid && !access_write && hit) ? model_read(width_index, access_address) : 32'd0;
      end

      // clears act ahead of an event in the same cycle
      control = access_valid && access_write && access_address == ADDRESS_CONTROL;
      if (control && access_write_data[0]) begin
        for (int width_index = 0; width_index < 2; width_index++) begin
          for (int status = 0; status < 4; status++) begin
            model_class[width_index][status] = 0;
          end
        end
      end
      if (control && access_write_data[1]) begin
        for (int pin = 0; pin < NUM_PINS; pin++) begin
          model_pin[pin] = 0;
        end
      end
      if (control && access_write_data[2]) begin
        model_log_valid = 1'b0;
      end
      if (control && access_write_data[3]) begin
        model_drops[0] = 0;
        model_drops[1] = 0;
        model_overflow = 1'b0;
      end

      if (event_valid) begin
        model_class[0][event_status] = saturate_increment(model_class[0][event_status], 32);
        model_class[1][event_status] = saturate_increment(model_class[1][event_status], NARROW_BITS);
        if (event_status == STATUS_PIN) begin
          model_pin[event_pin] = int'(saturate_increment(longint'(model_pin[event_pin]), 8));
        end
        if (event_status == STATUS_UNCORRECTABLE && !model_log_valid) begin
          model_log_valid = 1'b1;
          model_log_tag = event_tag;
          model_log_codeword = event_codeword;
        end
      end
      if (read_dropped) begin
        model_drops[0] = saturate_increment(model_drops[0], 32);
        model_drops[1] = saturate_increment(model_drops[1], NARROW_BITS);
        model_overflow = 1'b1;
      end
    end
  end

  // responses of the counters, checked in the middle of the cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      if (access_done !== expect_done || access_error !== expect_error || access_read_data !== expect_read_data[0]) begin
        fail($sformatf("counters answered done %b error %b data %h, expected %b %b %h", access_done, access_error, access_read_data, expect_done, expect_error, expect_read_data[0]));
      end
      if (narrow_done !== expect_done || narrow_error !== expect_error || narrow_read_data !== expect_read_data[1]) begin
        fail($sformatf("narrow counters answered done %b error %b data %h, expected %b %b %h", narrow_done, narrow_error, narrow_read_data, expect_done, expect_error, expect_read_data[1]));
      end
      if ({free_done, free_error, free_read_data, free_busy} !== {access_done, access_error, access_read_data, counters_busy}) begin
        fail("gated and free-running counters differ");
      end
      if (!core_rst_n && !counters_enable) begin
        fail("counter clock gate closed in reset");
      end
    end
  end

  // core-side stimulus, one entry a cycle, applied in the middle of the cycle
  typedef struct {
    bit                       valid;
    logic [1:0]               status;
    logic [5:0]               pin;
    logic [TAG_BITS-1:0]      tag;
    logic [CODEWORD_BITS-1:0] codeword;
    bit                       dropped;
  } core_input_t;

  core_input_t core_queue [$];
  bit          random_events = 1'b0;
  int          event_percent = 30;
  int          drop_percent = 5;
  bit          coincide_armed = 1'b0;
  core_input_t coincide_input;
  int          coincide_count = 0;

  function automatic logic [CODEWORD_BITS-1:0] random_codeword();
    logic [CODEWORD_BITS-1:0] value;
    for (int word = 0; word < CODEWORD_BITS / 32; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic core_input_t random_core_input();
    core_input_t value;
    value.valid = $urandom_range(99) < event_percent;
    value.status = 2'($urandom);
    value.pin = 6'($urandom_range(NUM_PINS - 1));
    value.tag = TAG_BITS'($urandom);
    value.codeword = random_codeword();
    value.dropped = $urandom_range(99) < drop_percent;
    return value;
  endfunction

  always @(negedge clk_core) begin
    core_input_t next;
    next = '{valid: 1'b0, status: 2'd0, pin: 6'd0, tag: '0, codeword: '0, dropped: 1'b0};
    if (coincide_armed && access_valid && access_write && access_address == ADDRESS_CONTROL) begin
      next = coincide_input;
      coincide_armed = 1'b0;
      coincide_count++;
    end else if (core_queue.size() > 0) begin
      next = core_queue.pop_front();
    end else if (random_events) begin
      next = random_core_input();
    end
    event_valid = next.valid;
    event_status = next.status;
    event_pin = next.pin;
    event_tag = next.tag;
    event_codeword = next.codeword;
    read_dropped = next.dropped;
    if (random_events && $urandom_range(63) == 0) begin
      occupancy = 8'($urandom_range(128));
      credits_held = 8'($urandom_range(128));
    end
  end

  task automatic queue_events(input int count, input logic [1:0] status, input int pin, input bit dropped);
    core_input_t value;
    for (int i = 0; i < count; i++) begin
      value.valid = 1'b1;
      value.status = status;
      value.pin = pin < 0 ? 6'($urandom_range(NUM_PINS - 1)) : 6'(pin);
      value.tag = TAG_BITS'($urandom);
      value.codeword = random_codeword();
      value.dropped = dropped;
      core_queue.push_back(value);
    end
  endtask

  task automatic queue_drops(input int count);
    core_input_t value;
    value = '{valid: 1'b0, status: 2'd0, pin: 6'd0, tag: '0, codeword: '0, dropped: 1'b1};
    for (int i = 0; i < count; i++) begin
      core_queue.push_back(value);
    end
  endtask

  task automatic drain_core_queue();
    while (core_queue.size() > 0) begin
      @(negedge clk_core);
    end
    repeat (2) @(negedge clk_core);
  endtask

  // accesses seen at the counters, matched to the APB transfer in progress
  bit          transfer_open = 1'b0;
  bit          transfer_write;
  logic [11:0] transfer_address;
  logic [31:0] transfer_write_data;
  int          performed;
  bit          performed_mismatch;
  logic [31:0] response_read_data;
  bit          response_error;
  bit          response_seen;
  realtime     response_time;
  realtime     completion_time;
  bit          reset_overlap;
  bit          aborted_valid = 1'b0;
  bit          aborted_write;
  logic [11:0] aborted_address;
  logic [31:0] aborted_write_data;
  realtime     last_reset_change = 0.0;
  bit          response_pending = 1'b0;
  int          spurious_reads = 0;
  int          aborted_writes_landed = 0;

  always @(posedge rst_n or negedge rst_n or posedge presetn or negedge presetn) begin
    last_reset_change = $realtime;
  end

  always @(posedge clk_core) begin
    if (response_pending) begin
      response_pending = 1'b0;
      response_read_data = access_read_data;
      response_error = access_error;
      response_seen = 1'b1;
      response_time = $realtime;
    end
    if (access_valid) begin
      if (transfer_open) begin
        performed++;
        if (access_write !== transfer_write || access_address !== transfer_address || (transfer_write && access_write_data !== transfer_write_data)) begin
          performed_mismatch = 1'b1;
        end
        response_pending = 1'b1;
      end else if (aborted_valid && access_write && access_address === aborted_address && access_write_data === aborted_write_data) begin
        aborted_valid = 1'b0;
        aborted_writes_landed++;
      end else if (access_write) begin
        fail($sformatf("write to %h performed outside any transfer", access_address));
      end else if ($realtime - last_reset_change > 200.0) begin
        fail($sformatf("read of %h performed outside any transfer, far from a reset", access_address));
      end else begin
        spurious_reads++;
      end
    end
  end

  always @(posedge clk_core or posedge pclk) begin
    if (transfer_open && (!bridge_core_rst_n || !bridge_pclk_rst_n)) begin
      reset_overlap = 1'b1;
    end
  end

  // APB master. A transfer starts one nanosecond after a pclk edge and is
  // dropped when presetn is asserted.
  bit          model_select = 1'b0;
  bit          model_select_known = 1'b0;
  bit          select_at_completion;
  bit          select_known_at_completion;
  realtime     last_on_change = 0.0;
  int          transfer_count = 0;
  int          reset_errors = 0;
  int          aborted_count = 0;
  int          core_ok_count = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted, output int waits);
    bit core;
    bit local_ok;
    core = is_core_address(address);
    aborted = 1'b0;
    waits = 0;
    read_data = 32'd0;
    error = 1'b0;
    if (!presetn) begin
      wait (presetn);
    end

    // a write dropped by presetn lands, if at all, before the next transfer
    aborted_valid = 1'b0;
    transfer_open = core;
    transfer_write = write;
    transfer_address = address;
    transfer_write_data = write_data;
    performed = 0;
    performed_mismatch = 1'b0;
    response_seen = 1'b0;
    reset_overlap = !bridge_core_rst_n || !bridge_pclk_rst_n;
    transfer_count++;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk or negedge presetn);
        if (!presetn) break;
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk or negedge presetn);
          completion_time = $realtime;
          // the select is taken at this edge, ahead of any reset that follows
          if (presetn && !error && write && address == ADDRESS_CLOCK_SELECT) begin
            model_select = write_data[0];
            model_select_known = 1'b1;
          end
          select_at_completion = model_select;
          select_known_at_completion = model_select_known;
          break;
        end
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail($sformatf("transfer to %h never completed", address));
          break;
        end
      end
    end
    if (!presetn) begin
      aborted = 1'b1;
      aborted_count++;
      read_data = 32'd0;
      error = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (core && write) begin
        aborted_valid = 1'b1;
        aborted_write = write;
        aborted_address = address;
        aborted_write_data = write_data;
      end
      if (write && address == ADDRESS_CLOCK_SELECT) model_select_known = 1'b0;
      if (core && performed > 1) fail($sformatf("aborted access to %h performed %0d times", address, performed));
      transfer_open = 1'b0;
      wait (presetn);
      return;
    end

    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    // the last response of the counters is taken one core cycle later
    if (core) begin
      @(posedge clk_core);
      @(posedge clk_core);
    end
    transfer_open = 1'b0;

    if (error && read_data !== 32'd0) fail($sformatf("read data %h with an error from %h", read_data, address));
    if (core) begin
      if (performed > 1) fail($sformatf("access to %h performed %0d times", address, performed));
      if (performed_mismatch) fail($sformatf("access to %h arrived with other fields", address));
      if (!error) begin
        core_ok_count++;
        if (performed != 1) fail($sformatf("access to %h completed without error but performed %0d times", address, performed));
        if (!core_address_valid(address)) fail($sformatf("invalid address %h completed without error", address));
        if (response_seen && response_error) fail($sformatf("counters error on %h lost in the bridge", address));
        if (response_seen && !write && read_data !== response_read_data) fail($sformatf("read of %h gave %h, counters answered %h", address, read_data, response_read_data));
        // the acknowledge crosses two pclk flops and pready is registered
        if (response_seen && completion_time - response_time < 2 * PCLK_PERIOD) begin
          fail($sformatf("access to %h completed %0.3f ns after the counters answered", address, completion_time - response_time));
        end
      end else if (!reset_overlap) begin
        if (core_address_valid(address)) fail($sformatf("error on valid address %h with no reset", address));
        if (performed != 1) fail($sformatf("error on invalid address %h performed %0d times", address, performed));
      end else begin
        reset_errors++;
      end
    end else begin
      local_ok = local_address_valid(address);
      if (error == local_ok) fail($sformatf("local address %h: error %b", address, error));
      if (!error && !write) begin
        if (address == ADDRESS_ID && read_data !== 32'h5253_0001) fail($sformatf("ID reads %h", read_data));
        if (address == ADDRESS_CLOCK_SELECT && select_known_at_completion) begin
          if (read_data !== {31'd0, select_at_completion}) fail($sformatf("CLOCK_SELECT reads %h, expected %0d", read_data, select_at_completion));
        end
        if (address == ADDRESS_CLOCK_STATUS) check_clock_status(read_data, waits);
      end
    end
  endtask

  task automatic check_clock_status(input logic [31:0] value, input int waits);
    bit quiet;
    bit hbm_bit;
    bit soc_bit;
    quiet = $realtime - last_on_change > 8 * PCLK_PERIOD && $realtime - last_reset_change > 12 * PCLK_PERIOD;
    if (!quiet) return;
    hbm_bit = hbm_on;
    soc_bit = soc_on;
    if (value[31:4] !== 28'd0) fail($sformatf("CLOCK_STATUS reads %h", value));
    if (value[0] !== hbm_bit || value[1] !== soc_bit) fail($sformatf("CLOCK_STATUS on bits %b, expected %b", value[1:0], {soc_bit, hbm_bit}));
    if (value[2] !== (select_soc ? !soc_bit : !hbm_bit)) fail($sformatf("CLOCK_STATUS pending bit %b", value[2]));
    if (value[3] !== !rst_n) fail($sformatf("CLOCK_STATUS core reset bit %b with rst_n %b", value[3], rst_n));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    apb_transfer(1'b1, address, data, read_data, error, aborted, waits);
    if (error || aborted) fail($sformatf("write of %h to %h failed", data, address));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    apb_transfer(1'b0, address, 32'd0, read_data, error, aborted, waits);
    if (error || aborted) begin
      fail($sformatf("%s: read of %h failed", name, address));
    end else if (read_data !== expected) begin
      fail($sformatf("%s: %h reads %h, expected %h", name, address, read_data, expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, address, 32'd0, read_data, error, aborted, waits);
    if (error || aborted) fail($sformatf("read of %h failed", address));
  endtask

  // a core read right after a reset may be refused while the core reset is
  // still seen in the pclk domain
  task automatic apb_read_retry(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    bit aborted;
    int waits;
    int attempts;
    attempts = 0;
    do begin
      apb_transfer(1'b0, address, 32'd0, read_data, error, aborted, waits);
      attempts++;
    end while ((error || aborted) && attempts < 10);
    if (error || aborted) fail($sformatf("read of %h never accepted", address));
  endtask

  task automatic pclk_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // minimum lengths, for rst_n alone or with presetn, and for presetn alone
  function automatic real reset_length(input bit core, input bit apb);
    return core ? CORE_RESET_MIN : APB_RESET_MIN;
  endfunction

  // resets at a random phase, at their minimum length and the given extra
  task automatic pulse_reset(input bit core, input bit apb, input real extra);
    #($urandom_range(9999) * 0.001);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (core && apb) begin
      model_select = 1'b0;
      model_select_known = 1'b1;
    end
    #(reset_length(core, apb) + extra);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // After a reset ends, a write and its read-back are started on the first
  // pclk edge. A core access may be refused with an error while the core
  // reset is still seen in the pclk domain, and is then retried.
  task automatic write_clear_then_read(input string name);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    int          attempts;
    attempts = 0;
    do begin
      apb_transfer(1'b1, ADDRESS_CONTROL, CLEAR_DROPS, read_data, error, aborted, waits);
      attempts++;
    end while ((error || aborted) && attempts < 10);
    if (error || aborted) fail($sformatf("%s: clear never accepted", name));
    apb_read_expect(ADDRESS_DROP_COUNT, 32'd0, name);
    apb_read_expect(ADDRESS_STATUS, {8'd0, credits_held, occupancy, 6'd0, model_log_valid, 1'b0}, name);
  endtask

  task automatic wait_reset_end_then_access(input string name);
    wait (rst_n && presetn);
    @(posedge pclk);
    #1;
    write_clear_then_read(name);
  endtask

  // directed checks
  task automatic check_map();
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    int          checked;
    checked = 0;
    for (int address = 0; address < 12'h300; address += 4) begin
      apb_transfer(1'b0, 12'(address), 32'd0, read_data, error, aborted, waits);
      checked++;
    end
    for (int index = 0; index < 12; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h001 : index == 1 ? 12'h002 : index == 2 ? 12'h103 : index == 3 ? 12'h10c :
                index == 4 ? 12'h164 : index == 5 ? 12'h17c : index == 6 ? 12'h184 : index == 7 ? 12'h248 :
                index == 8 ? 12'h2fc : index == 9 ? 12'h400 : index == 10 ? 12'hffc : 12'hfff;
      apb_transfer(1'b0, address, 32'd0, read_data, error, aborted, waits);
      if (!error) fail($sformatf("address %h answered without error", address));
      apb_transfer(1'b1, address, 32'hffff_ffff, read_data, error, aborted, waits);
      if (!error) fail($sformatf("write to address %h answered without error", address));
      checked += 2;
    end

    // writes to read-only registers are ignored without error
    for (int address = 'h104; address < 'h248; address += 4) begin
      if (core_address_valid(12'(address))) begin
        apb_transfer(1'b1, 12'(address), 32'hffff_ffff, read_data, error, aborted, waits);
        if (error) fail($sformatf("write to read-only %h gave an error", address));
        checked++;
      end
    end
    apb_transfer(1'b1, ADDRESS_ID, 32'h0, read_data, error, aborted, waits);
    if (error) fail("write to ID gave an error");
    apb_transfer(1'b1, ADDRESS_CLOCK_STATUS, 32'hf, read_data, error, aborted, waits);
    if (error) fail("write to CLOCK_STATUS gave an error");
    apb_read_expect(ADDRESS_ID, 32'h5253_0001, "ID after write");
    apb_read_expect(ADDRESS_CONTROL, 32'd0, "CONTROL reads zero");
    $display("map: %0d transfers", checked + 4);
  endtask

  task automatic check_local_wait_states();
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, read_data, error, aborted, waits);
    if (waits != 0) fail($sformatf("local read took %0d wait states", waits));
    apb_transfer(1'b0, 12'h00c, 32'd0, read_data, error, aborted, waits);
    if (waits != 0 || !error) fail("invalid local address did not complete at once with an error");
  endtask

  task automatic check_classes();
    int counts [4];
    apb_write(ADDRESS_CONTROL, CLEAR_ALL);
    counts = '{5, 7, 3, 2};
    for (int status = 0; status < 4; status++) begin
      queue_events(counts[status], 2'(status), -1, 1'b0);
    end
    drain_core_queue();
    for (int status = 0; status < 4; status++) begin
      apb_read_expect(ADDRESS_CLASS_COUNT + 12'(4 * status), 32'(counts[status]), "class count");
    end
    apb_write(ADDRESS_CONTROL, CLEAR_CLASSES);
    for (int status = 0; status < 4; status++) begin
      apb_read_expect(ADDRESS_CLASS_COUNT + 12'(4 * status), 32'd0, "class count after clear");
    end
  endtask

  task automatic check_pins();
    logic [31:0] expected;
    apb_write(ADDRESS_CONTROL, CLEAR_PINS);
    for (int pin = 0; pin < NUM_PINS; pin++) begin
      queue_events(pin % 7 + 1, STATUS_PIN, pin, 1'b0);
    end
    // other classes never count on a pin
    queue_events(20, STATUS_SYMBOL, 3, 1'b0);
    queue_events(20, STATUS_CLEAN, 4, 1'b0);
    drain_core_queue();
    for (int word = 0; word < NUM_PINS / 4; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected[8*lane +: 8] = 8'((4 * word + lane) % 7 + 1);
      end
      apb_read_expect(ADDRESS_PIN_ERRORS + 12'(4 * word), expected, "pin counts");
    end

    // saturation after a clear
    apb_write(ADDRESS_CONTROL, CLEAR_PINS);
    queue_events(300, STATUS_PIN, 5, 1'b0);
    queue_events(255, STATUS_PIN, 35, 1'b0);
    queue_events(254, STATUS_PIN, 32, 1'b0);
    drain_core_queue();
    apb_read_expect(ADDRESS_PIN_ERRORS + 12'h4, 32'h0000_ff00, "pin 5 saturated");
    apb_read_expect(ADDRESS_PIN_ERRORS + 12'h20, 32'hff00_00fe, "pins 32 and 35");
    queue_events(1, STATUS_PIN, 32, 1'b0);
    queue_events(1, STATUS_PIN, 35, 1'b0);
    drain_core_queue();
    apb_read_expect(ADDRESS_PIN_ERRORS + 12'h20, 32'hff00_00ff, "pins 32 and 35 at the limit");
    apb_write(ADDRESS_CONTROL, CLEAR_PINS);
    apb_read_expect(ADDRESS_PIN_ERRORS + 12'h4, 32'd0, "pins after clear");
  endtask

  task automatic check_saturation();
    int count;
    count = (1 << NARROW_BITS) + 20;
    apb_write(ADDRESS_CONTROL, CLEAR_ALL);
    for (int status = 0; status < 4; status++) begin
      queue_events(count, 2'(status), -1, 1'b1);
    end
    drain_core_queue();

    // the full-width counters keep counting, the narrow ones stop at the limit
    for (int status = 0; status < 4; status++) begin
      apb_read_expect(ADDRESS_CLASS_COUNT + 12'(4 * status), 32'(count), "class count past the narrow limit");
      if (narrow_last !== 32'((1 << NARROW_BITS) - 1)) fail("narrow class counter did not saturate");
    end
    apb_read_expect(ADDRESS_DROP_COUNT, 32'(4 * count), "drop count past the narrow limit");
    if (narrow_last !== 32'((1 << NARROW_BITS) - 1)) fail("narrow drop counter did not saturate");
    apb_write(ADDRESS_CONTROL, CLEAR_CLASSES | CLEAR_DROPS);
  endtask

  task automatic check_drops_and_status();
    apb_write(ADDRESS_CONTROL, CLEAR_ALL);
    @(negedge clk_core);
    occupancy = 8'h5a;
    credits_held = 8'h33;
    apb_read_expect(ADDRESS_STATUS, 32'h0033_5a00, "status with no drop");
    queue_drops(9);
    drain_core_queue();
    apb_read_expect(ADDRESS_DROP_COUNT, 32'd9, "drop count");
    apb_read_expect(ADDRESS_STATUS, 32'h0033_5a01, "overflow set");
    apb_write(ADDRESS_CONTROL, CLEAR_CLASSES | CLEAR_PINS | CLEAR_LOG);
    apb_read_expect(ADDRESS_STATUS, 32'h0033_5a01, "overflow kept by other clears");
    apb_write(ADDRESS_CONTROL, CLEAR_DROPS);
    apb_read_expect(ADDRESS_STATUS, 32'h0033_5a00, "overflow cleared");
    apb_read_expect(ADDRESS_DROP_COUNT, 32'd0, "drop count cleared");
  endtask

  task automatic check_log();
    core_input_t first;
    core_input_t second;
    apb_write(ADDRESS_CONTROL, CLEAR_LOG);
    apb_read_expect(ADDRESS_LOG_STATUS, 32'd0, "log empty");
    queue_events(3, STATUS_SYMBOL, -1, 1'b0);
    queue_events(1, STATUS_UNCORRECTABLE, -1, 1'b0);
    first = core_queue[3];
    queue_events(1, STATUS_UNCORRECTABLE, -1, 1'b0);
    queue_events(1, STATUS_PIN, -1, 1'b0);
    second = core_queue[4];
    drain_core_queue();
    apb_read_expect(ADDRESS_LOG_STATUS, {1'b1, 17'd0, 2'd3, first.tag}, "log status");
    for (int word = 0; word < CODEWORD_BITS / 32; word++) begin
      apb_read_expect(ADDRESS_LOG_DATA + 12'(4 * word), first.codeword[32*word +: 32], "log data");
    end
    apb_read_expect(ADDRESS_STATUS, {8'd0, credits_held, occupancy, 6'd0, 1'b1, model_overflow}, "log valid in status");
    apb_write(ADDRESS_CONTROL, CLEAR_LOG);
    apb_read_expect(ADDRESS_LOG_STATUS, 32'd0, "log cleared");
    apb_read_expect(ADDRESS_LOG_DATA, 32'd0, "log data cleared");
    apb_read_expect(ADDRESS_LOG_DATA + 12'h44, 32'd0, "log data cleared");
    queue_events(1, STATUS_UNCORRECTABLE, -1, 1'b0);
    second = core_queue[0];
    drain_core_queue();
    apb_read_expect(ADDRESS_LOG_STATUS, {1'b1, 17'd0, 2'd3, second.tag}, "log after clear");
    apb_read_expect(ADDRESS_LOG_DATA + 12'h44, second.codeword[575:544], "log top word");
  endtask

  // a clear and an event in the same core cycle
  task automatic clear_with_event(input logic [31:0] clear, input core_input_t value);
    coincide_input = value;
    coincide_armed = 1'b1;
    apb_write(ADDRESS_CONTROL, clear);
    if (coincide_armed) begin
      fail("clear did not meet the event");
      coincide_armed = 1'b0;
    end
  endtask

  task automatic check_clear_against_event();
    core_input_t value;
    queue_events(10, STATUS_PIN, 7, 1'b1);
    queue_events(4, STATUS_UNCORRECTABLE, 7, 1'b1);
    drain_core_queue();

    value = '{valid: 1'b1, status: STATUS_PIN, pin: 6'd7, tag: 12'h123, codeword: random_codeword(), dropped: 1'b1};
    clear_with_event(CLEAR_ALL, value);
    apb_read_expect(ADDRESS_CLASS_COUNT + 12'h4, 32'd1, "pin class after clear with event");
    apb_read_expect(ADDRESS_CLASS_COUNT + 12'hc, 32'd0, "uncorrectable class after clear with event");
    apb_read_expect(ADDRESS_PIN_ERRORS + 12'h4, 32'h0100_0000, "pin 7 after clear with event");
    apb_read_expect(ADDRESS_DROP_COUNT, 32'd1, "drop count after clear with drop");
    apb_read_expect(ADDRESS_STATUS, {8'd0, credits_held, occupancy, 6'd0, 1'b0, 1'b1}, "overflow after clear with drop");

    // the log captures when its clear meets a new uncorrectable codeword
    queue_events(1, STATUS_UNCORRECTABLE, 0, 1'b0);
    drain_core_queue();
    value = '{valid: 1'b1, status: STATUS_UNCORRECTABLE, pin: 6'd0, tag: 12'habc, codeword: random_codeword(), dropped: 1'b0};
    clear_with_event(CLEAR_LOG, value);
    apb_read_expect(ADDRESS_LOG_STATUS, 32'h8000_3abc, "log after clear with capture");
    apb_read_expect(ADDRESS_LOG_DATA + 12'h20, value.codeword[287:256], "log data after clear with capture");
    apb_read_expect(ADDRESS_CLASS_COUNT + 12'hc, 32'd2, "uncorrectable class not cleared");
  endtask

  task automatic check_clock_select();
    logic [31:0] read_data;
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd0, "clock select at power-on");
    apb_write(ADDRESS_CLOCK_SELECT, 32'hffff_fffe);
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd0, "clock select keeps bit 0 only");
    apb_write(ADDRESS_CLOCK_SELECT, 32'h1);
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd1, "clock select");
    if (select_soc !== 1'b1) fail("select_soc not driven");

    // status bits with the sources held
    hbm_on = 1'b1;
    soc_on = 1'b0;
    last_on_change = $realtime;
    pclk_idle(10);
    apb_read_expect(ADDRESS_CLOCK_STATUS, 32'h5, "clock status, soc selected and off");
    soc_on = 1'b1;
    hbm_on = 1'b0;
    last_on_change = $realtime;
    pclk_idle(10);
    apb_read_expect(ADDRESS_CLOCK_STATUS, 32'h2, "clock status, soc selected and on");
    apb_write(ADDRESS_CLOCK_SELECT, 32'h0);
    apb_read_expect(ADDRESS_CLOCK_STATUS, 32'h6, "clock status, hbm selected and off");

    // neither reset alone touches the select
    apb_write(ADDRESS_CLOCK_SELECT, 32'h1);
    pulse_reset(1'b0, 1'b1, 0.0);
    wait_reset_end_then_access("select after presetn");
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd1, "select after presetn alone");
    pulse_reset(1'b1, 1'b0, 0.0);
    wait_reset_end_then_access("select after rst_n");
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd1, "select after rst_n alone");
    pulse_reset(1'b1, 1'b1, 0.0);
    wait_reset_end_then_access("select after both");
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd0, "select after both resets");
    apb_read(ADDRESS_CLOCK_STATUS, read_data);
  endtask

  // core reset held: status shows it and core accesses end at once
  task automatic check_core_in_reset();
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    @(posedge pclk);
    rst_n = 1'b0;
    pclk_idle(20);
    apb_read_expect(ADDRESS_CLOCK_STATUS, {28'd0, 1'b1, select_soc ? !soc_on : !hbm_on, soc_on, hbm_on}, "core reset in clock status");
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, read_data, error, aborted, waits);
    if (!error || waits != 0) fail($sformatf("core read in reset: error %b after %0d wait states", error, waits));
    apb_transfer(1'b1, ADDRESS_CONTROL, CLEAR_ALL, read_data, error, aborted, waits);
    if (!error || waits != 0) fail($sformatf("core write in reset: error %b after %0d wait states", error, waits));
    apb_read_expect(ADDRESS_ID, 32'h5253_0001, "local read in core reset");
    rst_n = 1'b1;
    wait_reset_end_then_access("after long core reset");
  endtask

  // local reads only, until the core reset flag has cleared
  task automatic wait_core_ready();
    logic [31:0] read_data;
    int          attempts;
    wait (rst_n && presetn);
    attempts = 0;
    do begin
      apb_read(ADDRESS_CLOCK_STATUS, read_data);
      attempts++;
    end while (read_data[3] && attempts < 20);
    if (read_data[3]) fail("core reset flag never cleared");
  endtask

  // presetn alone after one and after two accesses, then a write in the first
  // cycle after it ends. A first presetn brings both toggles to rest, so the
  // count of accesses sets the toggles at the second.
  task automatic check_apb_reset_after_accesses(input int accesses);
    logic [31:0] read_data;
    queue_drops(3);
    drain_core_queue();
    pulse_reset(1'b0, 1'b1, 0.0);
    wait_core_ready();
    for (int i = 0; i < accesses; i++) begin
      apb_read(ADDRESS_DROP_COUNT, read_data);
      if (read_data == 32'd0) fail("no drops counted before the reset");
    end
    pulse_reset(1'b0, 1'b1, 0.0);
    wait_reset_end_then_access($sformatf("presetn after %0d accesses", accesses));

    // counters keep their values through presetn
    queue_drops(2);
    drain_core_queue();
    pulse_reset(1'b0, 1'b1, 0.0);
    apb_read_retry(ADDRESS_DROP_COUNT, read_data);
    if (read_data !== 32'd2) fail($sformatf("drop count %0d after presetn alone, expected 2", read_data));
  endtask

  // presetn at each phase of pclk after one or two completed writes. Where
  // presetn falls just ahead of a pclk edge and reaches the core half a cycle
  // late, the pclk half is reset first and the core half sees its request
  // toggle move, which must then read as a harmless read.
  task automatic presetn_after_write(input real phase, input int writes);
    logic [31:0] read_data;
    for (int i = 0; i < writes; i++) begin
      apb_write(ADDRESS_CONTROL, CLEAR_DROPS);
    end
    queue_drops(4);
    drain_core_queue();
    @(posedge pclk);
    #(phase);
    presetn = 1'b0;
    #(APB_RESET_MIN);
    presetn = 1'b1;
    apb_read_retry(ADDRESS_DROP_COUNT, read_data);
    if (read_data !== 32'd4) fail($sformatf("drop count %0d after presetn at %0.2f ns, expected 4", read_data, phase));
  endtask

  task automatic check_presetn_after_write();
    int strays_before;
    for (int step = 0; step < 40; step++) begin
      presetn_after_write(0.01 + step * 0.25, 1);
      presetn_after_write(0.01 + step * 0.25, 2);
    end
    strays_before = spurious_reads;
    late_forced = 1;
    for (int step = 0; step < 20; step++) begin
      presetn_after_write(9.0 + step * 0.05, 1);
      presetn_after_write(9.0 + step * 0.05, 2);
    end
    late_forced = -1;
    if (spurious_reads == strays_before) fail("presetn never reached the pclk half first");
  endtask

  // The APB and power-on resets may be released a cycle apart. A select
  // written in the first cycle after both resets must still be kept.
  task automatic check_select_after_power_on();
    for (int order = 0; order < 2; order++) begin
      late_forced_apb_reset = order;
      late_forced_power_on = 1 - order;
      pulse_reset(1'b1, 1'b1, 0.0);
      @(posedge pclk);
      #1;
      apb_write(ADDRESS_CLOCK_SELECT, 32'h1);
      apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd1, "select written first after power-on");
      apb_write(ADDRESS_CLOCK_SELECT, 32'h0);
    end
    late_forced_apb_reset = -1;
    late_forced_power_on = -1;
    wait_reset_end_then_access("after power-on");
  endtask

  // a master that keeps psel through presetn is not served until the reset ends
  task automatic check_no_accept_in_reset();
    logic [31:0] read_data;
    apb_write(ADDRESS_CLOCK_SELECT, 32'h0);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    pclk_idle(2);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_CLOCK_SELECT;
    apb_pwdata = 32'h1;
    pclk_idle(1);
    apb_penable = 1'b1;
    pclk_idle(1);
    if (apb_pready) fail("pready in presetn");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    pclk_idle(1);
    presetn = 1'b1;
    pclk_idle(6);
    if (select_soc !== 1'b0) fail("write taken in presetn");
    apb_read_expect(ADDRESS_CLOCK_SELECT, 32'd0, "select after a write in presetn");
  endtask

  // a reset at a given delay into a core access
  task automatic reset_in_access(input bit core, input bit apb, input real delay, input bit write);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          waits;
    queue_drops(2);
    drain_core_queue();
    fork
      apb_transfer(write, write ? ADDRESS_CONTROL : ADDRESS_LOG_DATA + 12'h8, write ? CLEAR_DROPS : 32'd0, read_data, error, aborted, waits);
      begin
        #(delay);
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        if (core && apb) begin
          model_select = 1'b0;
          model_select_known = 1'b1;
        end
        #(reset_length(core, apb));
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    wait_reset_end_then_access("reset in an access");
  endtask

  // random traffic with resets at random points
  task automatic random_transfer();
    logic [31:0] read_data;
    logic [11:0] address;
    logic [31:0] data;
    bit          write;
    bit          error;
    bit          aborted;
    int          waits;
    int          choice;
    choice = $urandom_range(99);
    write = 1'b0;
    data = $urandom;
    if (choice < 50) begin
      do address = 12'h100 + 12'($urandom_range(12'h148 / 4) * 4); while (!core_address_valid(address));
    end else if (choice < 58) begin
      address = 12'($urandom);
    end else if (choice < 68) begin
      address = ADDRESS_CONTROL;
      write = 1'b1;
      data = 32'($urandom_range(15)) & 32'($urandom_range(15));
    end else if (choice < 73) begin
      address = 12'h104 + 12'($urandom_range(8) * 4);
      write = 1'b1;
    end else if (choice < 95) begin
      address = 12'($urandom_range(2) * 4);
    end else begin
      address = ADDRESS_CLOCK_SELECT;
      write = 1'b1;
    end
    apb_transfer(write, address, data, read_data, error, aborted, waits);
  endtask

  bit random_phase = 1'b0;
  int random_resets = 0;

  initial begin
    $display("regs: pclk %0.3f ns, clk_core %0.3f ns", PCLK_PERIOD, CORE_PERIOD);

    // power-on, asserted ahead of the first clock edge so that the
    // asynchronous resets act from any start state
    #0.01;
    rst_n = 1'b0;
    presetn = 1'b0;
    model_select_known = 1'b1;
    #(CORE_RESET_MIN);
    rst_n = 1'b1;
    presetn = 1'b1;
    pclk_idle(6);

    check_local_wait_states();
    check_map();
    check_classes();
    check_pins();
    check_saturation();
    check_drops_and_status();
    check_log();
    check_clear_against_event();
    check_clock_select();
    check_core_in_reset();
    check_apb_reset_after_accesses(1);
    check_apb_reset_after_accesses(2);
    check_presetn_after_write();
    check_no_accept_in_reset();
    check_select_after_power_on();
    for (int i = 0; i < 2; i++) begin
      pulse_reset(1'b1, 1'b0, 0.0);
      wait_reset_end_then_access("rst_n alone");
      pulse_reset(1'b1, 1'b1, 0.0);
      wait_reset_end_then_access("both resets");
    end

    // each reset alone and both together across the whole of a core access,
    // in steps shorter than a clk_core period
    for (int step = 0; step < 140; step++) begin
      reset_in_access(1'b1, 1'b0, 0.5 + step * 0.5, 1'(step % 2));
      reset_in_access(1'b0, 1'b1, 0.5 + step * 0.5, 1'(step % 2));
      reset_in_access(1'b1, 1'b1, 0.5 + step * 0.5, 1'(step % 2));
    end
    $display("directed: %0d transfers, %0d errors", transfer_count, errors);

    // random traffic, events and resets
    random_events = 1'b1;
    random_phase = 1'b1;
    for (int i = 0; i < RANDOM_TRANSFERS; i++) begin
      if ($urandom_range(3) == 0) pclk_idle($urandom_range(3));
      random_transfer();
      if ($urandom_range(99) == 0) begin
        hbm_on = 1'($urandom);
        soc_on = 1'($urandom);
        last_on_change = $realtime;
      end
    end
    random_phase = 1'b0;
    random_events = 1'b0;
    wait (rst_n && presetn);
    pclk_idle(8);
    write_clear_then_read("end of random traffic");

    $display("regs: %0d transfers, %0d core accesses without error, %0d refused or ended by a reset, %0d dropped by presetn, %0d random resets",
             transfer_count, core_ok_count, reset_errors, aborted_count, random_resets);
    $display("regs: %0d clears met an event, %0d stray reads near a reset, %0d writes landed after their transfer was dropped",
             coincide_count, spurious_reads, aborted_writes_landed);
    if (coincide_count != 2) fail("clear against event not exercised");
    if (random_resets < 10) fail("too few random resets");
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // resets at random points of the random traffic
  initial begin
    forever begin
      #(($urandom_range(1000, 4000)) * 1.0);
      if (random_phase) begin
        int kind;
        real extra;
        kind = $urandom_range(2);
        extra = $urandom_range(1) != 0 ? 0.0 : $urandom_range(1, 100) * 1.0;
        random_resets++;
        pulse_reset(kind != 1, kind != 0, extra);
      end
    end
  end

  // clock select follows its writes
  always @(negedge pclk) begin
    if (model_select_known && !apb_psel && apb_power_on_rst_n && select_soc !== model_select) begin
      fail($sformatf("select_soc %b, expected %b", select_soc, model_select));
    end
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
