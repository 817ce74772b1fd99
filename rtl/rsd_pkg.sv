package rsd_pkg;

  // code geometry
  localparam int NUM_SYMBOLS = 72;
  localparam int NUM_DATA_SYMBOLS = 64;
  localparam int NUM_PINS = 36;
  localparam int CODEWORD_BITS = 576;
  localparam int DATA_BITS = 512;
  localparam int SYNDROME_BITS = 64;
  localparam int TAG_BITS = 12;
  localparam int ENTRY_BITS = 7;
  localparam int ENTRIES = 128;
  localparam int POINTER_BITS = ENTRY_BITS + 1;
  localparam int RAM_SLICES = 9;
  localparam int MAX_ERRORS = 4;
  localparam int POSITION_BITS = 7;

  // release status and stored class
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_PIN = 2'd1;
  localparam logic [1:0] STATUS_SYMBOL = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // tag RAM word
  localparam int TAG_WORD_TAG_LSB = 0;
  localparam int TAG_WORD_CLASS_LSB = 12;
  localparam int TAG_WORD_PIN_LSB = 14;
  localparam int TAG_WORD_E1_LSB = 20;
  localparam int TAG_WORD_E2_LSB = 28;

  // GF(256), field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

endpackage
