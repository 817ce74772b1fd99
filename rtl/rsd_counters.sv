module rsd_counters
  import rsd_pkg::*;
#(
  parameter int COUNT_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     event_valid,
  input  logic [1:0]               event_status,
  input  logic [5:0]               event_pin,
  input  logic [TAG_BITS-1:0]      event_tag,
  input  logic [CODEWORD_BITS-1:0] event_codeword,
  input  logic                     read_dropped,
  input  logic [7:0]               occupancy,
  input  logic [7:0]               credits_held,
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [11:0]              access_address,
  input  logic [31:0]              access_write_data,
  output logic                     access_done,
  output logic [31:0]              access_read_data,
  output logic                     access_error,
  output logic                     busy
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h100;
  localparam logic [11:0] ADDRESS_STATUS = 12'h104;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h108;
  localparam logic [11:0] ADDRESS_CLASS_COUNT = 12'h110;
  localparam logic [11:0] ADDRESS_PIN_ERRORS = 12'h140;
  localparam logic [11:0] ADDRESS_LOG_STATUS = 12'h180;
  localparam logic [11:0] ADDRESS_LOG_DATA = 12'h200;
  localparam int PIN_WORDS = NUM_PINS / 4;
  localparam int LOG_WORDS = CODEWORD_BITS / 32;

  logic [COUNT_BITS-1:0]    class_count [4];
  logic [7:0]               pin_count [NUM_PINS];
  logic [COUNT_BITS-1:0]    drop_count;
  logic                     overflow;
  logic                     log_valid;
  logic [TAG_BITS-1:0]      log_tag;
  logic [CODEWORD_BITS-1:0] log_codeword;

  logic        control_write;
  logic        clear_classes;
  logic        clear_pins;
  logic        clear_log;
  logic        clear_drops;
  logic        pin_event;
  logic [7:0]  pin_selected;
  logic [7:0]  pin_incremented;
  logic        log_capture;
  logic        read_hit;
  logic [31:0] read_value;

  // clears from CONTROL
  assign control_write = access_valid & access_write & (access_address == ADDRESS_CONTROL);
  assign clear_classes = control_write & access_write_data[0];
  assign clear_pins = control_write & access_write_data[1];
  assign clear_log = control_write & access_write_data[2];
  assign clear_drops = control_write & access_write_data[3];

  // Each clear below takes effect ahead of an event in the same cycle, so
  // that event is the first one counted or captured after the clear.

  // class counters
  for (genvar status = 0; status < 4; status++) begin : g_class
    logic hit;

    assign hit = event_valid & (event_status == 2'(status));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_count[status] <= '0;
      end else if (clear_classes) begin
        class_count[status] <= COUNT_BITS'(hit);
      end else if (hit && class_count[status] != '1) begin
        class_count[status] <= class_count[status] + 1'b1;
      end
    end
  end

  // pin counters, one shared incrementer
  assign pin_event = event_valid & (event_status == STATUS_PIN);

  always_comb begin
    pin_selected = 8'd0;
    for (int pin = 0; pin < NUM_PINS; pin++) begin
      if (event_pin == 6'(pin)) begin
        pin_selected = pin_count[pin];
      end
    end
  end

  assign pin_incremented = pin_selected + {7'd0, pin_selected != 8'hff};

  for (genvar pin = 0; pin < NUM_PINS; pin++) begin : g_pin
    logic hit;

    assign hit = pin_event & (event_pin == 6'(pin));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_count[pin] <= 8'd0;
      end else if (clear_pins) begin
        pin_count[pin] <= {7'd0, hit};
      end else if (hit) begin
        pin_count[pin] <= pin_incremented;
      end
    end
  end

  // drop counter and overflow flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      overflow <= 1'b0;
    end else if (clear_drops) begin
      drop_count <= COUNT_BITS'(read_dropped);
      overflow <= read_dropped;
    end else if (read_dropped) begin
      overflow <= 1'b1;
      if (drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // error log
  assign log_capture = event_valid & (event_status == STATUS_UNCORRECTABLE) & (~log_valid | clear_log);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (log_capture) begin
      log_valid <= 1'b1;
    end else if (clear_log) begin
      log_valid <= 1'b0;
    end
  end

  // The tag and codeword keep no reset. Both read as 0 while the log is
  // not valid.
  always_ff @(posedge clk) begin
    if (log_capture) begin
      log_tag <= event_tag;
      log_codeword <= event_codeword;
    end
  end

  // read mux
  always_comb begin
    read_hit = 1'b1;
    read_value = 32'd0;
    case (access_address)
      ADDRESS_CONTROL: read_value = 32'd0;
      ADDRESS_STATUS: read_value = {8'd0, credits_held, occupancy, 6'd0, log_valid, overflow};
      ADDRESS_DROP_COUNT: read_value = 32'(drop_count);
      ADDRESS_CLASS_COUNT: read_value = 32'(class_count[STATUS_CLEAN]);
      ADDRESS_CLASS_COUNT + 12'h4: read_value = 32'(class_count[STATUS_PIN]);
      ADDRESS_CLASS_COUNT + 12'h8: read_value = 32'(class_count[STATUS_SYMBOL]);
      ADDRESS_CLASS_COUNT + 12'hc: read_value = 32'(class_count[STATUS_UNCORRECTABLE]);
      ADDRESS_LOG_STATUS: read_value = {log_valid, 17'd0, log_valid ? STATUS_UNCORRECTABLE : 2'd0, log_valid ? log_tag : 12'd0};
      default: read_hit = 1'b0;
    endcase
    for (int word = 0; word < PIN_WORDS; word++) begin
      if (access_address == ADDRESS_PIN_ERRORS + 12'(4 * word)) begin
        read_hit = 1'b1;
        read_value = {pin_count[4*word+3], pin_count[4*word+2], pin_count[4*word+1], pin_count[4*word]};
      end
    end
    for (int word = 0; word < LOG_WORDS; word++) begin
      if (access_address == ADDRESS_LOG_DATA + 12'(4 * word)) begin
        read_hit = 1'b1;
        read_value = log_valid ? log_codeword[32*word +: 32] : 32'd0;
      end
    end
  end

  // response in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_read_data <= 32'd0;
    end else begin
      access_done <= access_valid;
      access_error <= access_valid & ~read_hit;
      access_read_data <= (access_valid && !access_write && read_hit) ? read_value : 32'd0;
    end
  end

  // the response registers return to zero in the cycle after
  assign busy = access_done;

  pin_in_range: assert property (@(posedge clk) disable iff (!rst_n) pin_event |-> event_pin < 6'(NUM_PINS));

endmodule
