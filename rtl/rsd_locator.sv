module rsd_locator
  import rsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     s2_valid,
  input  logic [TAG_BITS-1:0]      s2_tag,
  input  logic [ENTRY_BITS-1:0]    s2_entry,
  input  logic [SYNDROME_BITS-1:0] s2_syndrome,

  output logic                     s3_valid,
  output logic [TAG_BITS-1:0]      s3_tag,
  output logic [ENTRY_BITS-1:0]    s3_entry,
  output logic [NUM_PINS-1:0]      s3_pin_match,
  output logic                     s3_zero,
  output logic [15:0]              s3_syndrome01,

  output logic                     busy
);

  localparam int NUM_CHECKS = 6;
  localparam int CHECK_BITS = NUM_CHECKS * 8;

  function automatic logic [7:0] locator_sum(input int pin);
    return gf_pow(NUM_SYMBOLS - 1 - 2 * pin) ^ gf_pow(NUM_SYMBOLS - 2 - 2 * pin);
  endfunction

  function automatic logic [7:0] locator_product(input int pin);
    return gf_pow(2 * NUM_SYMBOLS - 3 - 4 * pin);
  endfunction

  // bit k of S_(j+2) + sum * S_(j+1) + product * S_j as a mask over the syndromes
  function automatic logic [SYNDROME_BITS-1:0] check_mask(
    input logic [7:0] sum,
    input logic [7:0] product,
    input int j,
    input int k
  );
    logic [7:0] sum_column;
    logic [7:0] product_column;
    check_mask = '0;
    check_mask[8*(j+2)+k] = 1'b1;
    for (int b = 0; b < 8; b++) begin
      sum_column = gf_mul(sum, 8'(1 << b));
      product_column = gf_mul(product, 8'(1 << b));
      check_mask[8*(j+1)+b] = sum_column[k];
      check_mask[8*j+b] = product_column[k];
    end
  endfunction

  // pin checkers
  logic [NUM_PINS-1:0] pin_match_next;

  for (genvar p = 0; p < NUM_PINS; p++) begin : g_pin
    localparam logic [7:0] SUM = locator_sum(p);
    localparam logic [7:0] PRODUCT = locator_product(p);

    logic [CHECK_BITS-1:0] check;

    for (genvar j = 0; j < NUM_CHECKS; j++) begin : g_check
      for (genvar k = 0; k < 8; k++) begin : g_bit
        localparam logic [SYNDROME_BITS-1:0] MASK = check_mask(SUM, PRODUCT, j, k);
        assign check[8*j+k] = ^(s2_syndrome & MASK);
      end
    end

    assign pin_match_next[p] = ~|check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_tag <= s2_tag;
      s3_entry <= s2_entry;
      s3_pin_match <= pin_match_next;
      s3_zero <= ~|s2_syndrome;
      s3_syndrome01 <= s2_syndrome[15:0];
    end
  end

  assign busy = s3_valid;

endmodule
