module rsd_error_value
  import rsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s3_valid,
  input  logic [TAG_BITS-1:0]   s3_tag,
  input  logic [ENTRY_BITS-1:0] s3_entry,
  input  logic [NUM_PINS-1:0]   s3_pin_match,
  input  logic                  s3_zero,
  input  logic [15:0]           s3_syndrome01,

  output logic                  tag_write_enable,
  output logic [ENTRY_BITS-1:0] tag_write_address,
  output logic [63:0]           tag_write_data,

  output logic                  s4_valid,
  output logic [ENTRY_BITS-1:0] s4_entry,
  output logic [1:0]            s4_class,

  output logic                  busy
);

  localparam int PIN_BITS = 6;

  // inverse of 1 + alpha^-1
  localparam logic [7:0] BURST_SCALE = 8'hf5;

  // X1^-1 times BURST_SCALE
  function automatic logic [7:0] pin_factor(input int pin);
    return gf_mul(gf_pow(2 * pin + 1 - NUM_SYMBOLS), BURST_SCALE);
  endfunction

  logic [7:0] syndrome0;
  logic [7:0] syndrome1;

  assign syndrome0 = s3_syndrome01[7:0];
  assign syndrome1 = s3_syndrome01[15:8];

  // the spans of two pins' locator pairs meet only in zero, so two
  // checkers hold together only on a clean codeword, and any match is a
  // single match once the zero flag is taken first
  logic       pin_matched;
  logic [1:0] error_class;

  assign pin_matched = |s3_pin_match;

  always_comb begin
    if (s3_zero) begin
      error_class = STATUS_CLEAN;
    end else if (pin_matched) begin
      error_class = STATUS_PIN;
    end else begin
      error_class = STATUS_SYMBOL;
    end
  end

  // pin index and factor of the matching pin
  logic [PIN_BITS-1:0] pin_terms [NUM_PINS];
  logic [7:0]          factor_terms [NUM_PINS];

  for (genvar p = 0; p < NUM_PINS; p++) begin : g_pin
    localparam logic [7:0] FACTOR = pin_factor(p);

    assign pin_terms[p] = s3_pin_match[p] ? PIN_BITS'(p) : '0;
    assign factor_terms[p] = s3_pin_match[p] ? FACTOR : 8'h00;
  end

  logic [PIN_BITS-1:0] pin_index;
  logic [7:0]          factor;

  always_comb begin
    pin_index = '0;
    factor = '0;
    for (int p = 0; p < NUM_PINS; p++) begin
      pin_index = pin_index | pin_terms[p];
      factor = factor | factor_terms[p];
    end
  end

  // error values
  logic [7:0] e1;
  logic [7:0] e2;

  assign e2 = gf_mul(syndrome1, factor) ^ gf_mul(syndrome0, BURST_SCALE);
  assign e1 = syndrome0 ^ e2;

  // tag RAM word
  logic is_pin;

  assign is_pin = error_class == STATUS_PIN;

  always_comb begin
    tag_write_data = '0;
    tag_write_data[TAG_WORD_TAG_LSB +: TAG_BITS] = s3_tag;
    tag_write_data[TAG_WORD_CLASS_LSB +: 2] = error_class;
    if (is_pin) begin
      tag_write_data[TAG_WORD_PIN_LSB +: PIN_BITS] = pin_index;
      tag_write_data[TAG_WORD_E1_LSB +: 8] = e1;
      tag_write_data[TAG_WORD_E2_LSB +: 8] = e2;
    end
  end

  assign tag_write_enable = s3_valid;
  assign tag_write_address = s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_entry <= s3_entry;
      s4_class <= error_class;
    end
  end

  assign busy = s4_valid;

endmodule
