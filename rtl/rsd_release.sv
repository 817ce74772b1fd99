module rsd_release
  import rsd_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      head_known,
  input  logic                      head_slow,
  output logic                      release_read,
  input  logic [DATA_BITS-1:0]      codeword_read_data,
  input  logic [63:0]               tag_read_data,

  input  logic [NUM_ENGINES-1:0]    engine_done,
  input  logic [NUM_ENGINES-1:0]    engine_uncorrectable,
  input  logic [NUM_ENGINES*3-1:0]  engine_error_count,
  input  logic [NUM_ENGINES*28-1:0] engine_error_position,
  input  logic [NUM_ENGINES*32-1:0] engine_error_value,
  output logic [NUM_ENGINES-1:0]    engine_release_ack,

  output logic                      rel_valid,
  output logic [TAG_BITS-1:0]       rel_tag,
  output logic [1:0]                rel_status,
  output logic [DATA_BITS-1:0]      rel_data,

  output logic                      sch_reread_valid,
  output logic [TAG_BITS-1:0]       sch_reread_tag,
  input  logic                      sch_reread_ready,

  output logic                      event_valid,
  output logic [1:0]                event_status,
  output logic [5:0]                event_pin,
  output logic [TAG_BITS-1:0]       event_tag,

  output logic                      busy
);

  localparam logic [1:0] CLASS_PIN = 2'd1;
  localparam logic [1:0] CLASS_SLOW = 2'd2;
  localparam int QUEUE_DEPTH = 4;
  localparam int POSITIONS_BITS = MAX_ERRORS * POSITION_BITS;
  localparam int VALUES_BITS = MAX_ERRORS * 8;

  logic [NUM_ENGINES-1:0]    engine_turn;
  logic                      selected_done;
  logic                      selected_uncorrectable;
  logic [2:0]                selected_count;
  logic [POSITIONS_BITS-1:0] selected_positions;
  logic [VALUES_BITS-1:0]    selected_values;
  logic [MAX_ERRORS-1:0]     selected_error_valid;
  logic                      reread_room;
  logic                      slow_release;

  logic                      s6_valid;
  logic                      s6_slow;
  logic                      s6_uncorrectable;
  logic [MAX_ERRORS-1:0]     s6_error_valid;
  logic [POSITIONS_BITS-1:0] s6_positions;
  logic [VALUES_BITS-1:0]    s6_values;

  logic [TAG_BITS-1:0]       stored_tag;
  logic [1:0]                stored_class;
  logic [5:0]                stored_pin;
  logic [7:0]                stored_e1;
  logic [7:0]                stored_e2;
  logic [1:0]                status;
  logic [DATA_BITS-1:0]      correction;

  logic [TAG_BITS-1:0]       reread_tags [QUEUE_DEPTH];
  logic [1:0]                reread_write_pointer;
  logic [1:0]                reread_read_pointer;
  logic [1:0]                reread_read_after;
  logic [2:0]                reread_count;
  logic [2:0]                reread_count_after;
  logic [2:0]                reread_left;
  logic                      reread_push;
  logic                      reread_pop;

  // S5 result of the engine in turn
  always_comb begin
    selected_done = 1'b0;
    selected_uncorrectable = 1'b0;
    selected_count = '0;
    selected_positions = '0;
    selected_values = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      selected_done = selected_done | (engine_done[engine] & engine_turn[engine]);
      selected_uncorrectable = selected_uncorrectable | (engine_uncorrectable[engine] & engine_turn[engine]);
      selected_count = selected_count | (engine_error_count[3*engine +: 3] & {3{engine_turn[engine]}});
      selected_positions = selected_positions | (engine_error_position[28*engine +: 28] & {28{engine_turn[engine]}});
      selected_values = selected_values | (engine_error_value[32*engine +: 32] & {32{engine_turn[engine]}});
    end
  end

  always_comb begin
    for (int error = 0; error < MAX_ERRORS; error++) begin
      selected_error_valid[error] = head_slow && !selected_uncorrectable && selected_count > 3'(error);
    end
  end

  // S5 release decision
  // A status 3 release needs a free re-read slot, counting the push still in
  // S6, because that push lands only after this decision is taken.
  assign reread_room = reread_count + 3'(reread_push) < 3'(QUEUE_DEPTH);
  assign release_read = head_known && (!head_slow || (selected_done && (!selected_uncorrectable || reread_room)));
  assign slow_release = release_read && head_slow;
  assign engine_release_ack = engine_turn & {NUM_ENGINES{slow_release}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_turn <= NUM_ENGINES'(1);
      s6_valid <= 1'b0;
      s6_slow <= 1'b0;
      s6_uncorrectable <= 1'b0;
      s6_error_valid <= '0;
    end else begin
      s6_valid <= release_read;
      if (release_read) begin
        s6_slow <= head_slow;
        s6_uncorrectable <= head_slow && selected_uncorrectable;
        s6_error_valid <= selected_error_valid;
      end
      if (slow_release) begin
        engine_turn <= (engine_turn << 1) | (engine_turn >> (NUM_ENGINES - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slow_release) begin
      s6_positions <= selected_positions;
      s6_values <= selected_values;
    end
  end

  // S6 tag word fields
  assign stored_tag = tag_read_data[TAG_WORD_TAG_LSB +: TAG_BITS];
  assign stored_class = tag_read_data[TAG_WORD_CLASS_LSB +: 2];
  assign stored_pin = tag_read_data[TAG_WORD_PIN_LSB +: 6];
  assign stored_e1 = tag_read_data[TAG_WORD_E1_LSB +: 8];
  assign stored_e2 = tag_read_data[TAG_WORD_E2_LSB +: 8];

  always_comb begin
    if (s6_slow) begin
      status = s6_uncorrectable ? STATUS_UNCORRECTABLE : STATUS_SYMBOL;
    end else if (stored_class == CLASS_PIN) begin
      status = STATUS_PIN;
    end else begin
      status = STATUS_CLEAN;
    end
  end

  // S6 data correction
  // The terms are ORed, not XORed. An engine reports distinct positions, and
  // a pin correction never meets an engine result.
  always_comb begin
    correction = '0;
    for (int symbol = 0; symbol < NUM_DATA_SYMBOLS; symbol++) begin
      for (int error = 0; error < MAX_ERRORS; error++) begin
        if (s6_error_valid[error] && s6_positions[POSITION_BITS*error +: POSITION_BITS] == POSITION_BITS'(symbol)) begin
          correction[8*symbol +: 8] = correction[8*symbol +: 8] | s6_values[8*error +: 8];
        end
      end
    end
    for (int pin = 0; pin < NUM_DATA_SYMBOLS / 2; pin++) begin
      if (!s6_slow && stored_class == CLASS_PIN && stored_pin == 6'(pin)) begin
        correction[16*pin +: 8] = correction[16*pin +: 8] | stored_e1;
        correction[16*pin+8 +: 8] = correction[16*pin+8 +: 8] | stored_e2;
      end
    end
  end

  // release port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_tag <= '0;
      rel_status <= STATUS_CLEAN;
    end else begin
      rel_valid <= s6_valid;
      if (s6_valid) begin
        rel_tag <= stored_tag;
        rel_status <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      rel_data <= codeword_read_data ^ correction;
    end
  end

  // counter events
  assign event_valid = s6_valid;
  assign event_status = status;
  assign event_pin = stored_pin;
  assign event_tag = stored_tag;

  // re-read queue, with its head in the output registers
  assign reread_push = s6_valid && s6_uncorrectable;
  assign reread_pop = sch_reread_valid && sch_reread_ready;
  assign reread_read_after = reread_read_pointer + 2'(reread_pop);
  assign reread_left = reread_count - 3'(reread_pop);
  assign reread_count_after = reread_left + 3'(reread_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_write_pointer <= '0;
      reread_read_pointer <= '0;
      reread_count <= '0;
      sch_reread_valid <= 1'b0;
      sch_reread_tag <= '0;
    end else begin
      if (reread_push) begin
        reread_write_pointer <= reread_write_pointer + 1'b1;
      end
      reread_read_pointer <= reread_read_after;
      reread_count <= reread_count_after;
      sch_reread_valid <= reread_count_after != 3'd0;
      if (reread_left == 3'd0) begin
        sch_reread_tag <= stored_tag;
      end else begin
        sch_reread_tag <= reread_tags[reread_read_after];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reread_push) begin
      reread_tags[reread_write_pointer] <= stored_tag;
    end
  end

  assign busy = s6_valid || rel_valid || sch_reread_valid;

  assert property (@(posedge clk) disable iff (!rst_n)
    reread_push |-> reread_count < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    sch_reread_valid == (reread_count != 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    sch_reread_valid |-> sch_reread_tag == reread_tags[reread_read_pointer]);
  assert property (@(posedge clk) disable iff (!rst_n)
    s6_valid |-> s6_slow == (stored_class == CLASS_SLOW));
  assert property (@(posedge clk) disable iff (!rst_n)
    engine_turn != '0 && (engine_turn & (engine_turn - 1'b1)) == '0);

endmodule
