module rsd_syndrome
  import rsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     s0_valid,
  input  logic [TAG_BITS-1:0]      s0_tag,
  input  logic [ENTRY_BITS-1:0]    s0_entry,
  input  logic [CODEWORD_BITS-1:0] s0_data,

  output logic                     s2_valid,
  output logic [TAG_BITS-1:0]      s2_tag,
  output logic [ENTRY_BITS-1:0]    s2_entry,
  output logic [SYNDROME_BITS-1:0] s2_syndrome,

  output logic                     busy
);

  // bit t of every symbol is a polynomial over GF(2), and S_j is the sum of
  // alpha^t times its value at alpha^j. Its value at alpha^2j is the square
  // of that at alpha^j, so S1 evaluates the eight bit planes at alpha^1, 3,
  // 5 and 7 and takes their parities, and S2 squares and sums. This takes
  // about 40% fewer gates than summing the eight syndromes symbol by symbol.
  localparam int NUM_PLANES = 8;
  localparam int NUM_POINTS = 4;
  localparam int POINT_BITS = NUM_PLANES * 8;

  // bit k of the weight of each symbol in a plane's value at alpha^point
  function automatic logic [NUM_SYMBOLS-1:0] plane_mask(input int point, input int k);
    logic [7:0] step;
    logic [7:0] weight;
    step = gf_pow(point);
    weight = 8'h01;
    plane_mask = '0;
    for (int i = NUM_SYMBOLS - 1; i >= 0; i--) begin
      plane_mask[i] = weight[k % 8];
      weight = gf_mul(weight, step);
    end
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] value, input int squarings);
    gf_square = value;
    for (int n = 0; n < squarings; n++) begin
      gf_square = gf_mul(gf_square, gf_square);
    end
  endfunction

  // bit k of sum over t of alpha^t v_t^(2^squarings), over the plane values v_t
  function automatic logic [POINT_BITS-1:0] combine_mask(input int squarings, input int k);
    logic [7:0] term;
    combine_mask = '0;
    for (int t = 0; t < NUM_PLANES; t++) begin
      for (int b = 0; b < 8; b++) begin
        term = gf_mul(gf_pow(t), gf_square(8'(1 << b), squarings));
        combine_mask[8*t+b] = term[k % 8];
      end
    end
  endfunction

  // bit planes
  logic [NUM_SYMBOLS-1:0] plane [NUM_PLANES];

  for (genvar t = 0; t < NUM_PLANES; t++) begin : g_plane
    for (genvar i = 0; i < NUM_SYMBOLS; i++) begin : g_symbol
      assign plane[t][i] = s0_data[8*i+t];
    end
  end

  // S1: plane parities, and plane values at alpha^(2n+1) 8 bits a plane
  logic [NUM_PLANES-1:0] parity_next;
  logic [POINT_BITS-1:0] point_value_next [NUM_POINTS];

  for (genvar t = 0; t < NUM_PLANES; t++) begin : g_parity
    assign parity_next[t] = ^plane[t];
  end

  for (genvar n = 0; n < NUM_POINTS; n++) begin : g_point
    for (genvar k = 0; k < 8; k++) begin : g_bit
      localparam logic [NUM_SYMBOLS-1:0] MASK = plane_mask(2 * n + 1, k);

      for (genvar t = 0; t < NUM_PLANES; t++) begin : g_plane
        assign point_value_next[n][8*t+k] = ^(plane[t] & MASK);
      end
    end
  end

  logic                  s1_valid;
  logic [TAG_BITS-1:0]   s1_tag;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic [NUM_PLANES-1:0] s1_parity;
  logic [POINT_BITS-1:0] s1_point_value [NUM_POINTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_tag <= s0_tag;
      s1_entry <= s0_entry;
      s1_parity <= parity_next;
      s1_point_value <= point_value_next;
    end
  end

  // S2: S_0 is the parity, S_j for even j squares S_(j/2)'s plane values
  logic [SYNDROME_BITS-1:0] syndrome_next;

  assign syndrome_next[7:0] = s1_parity;

  for (genvar j = 1; j < 8; j++) begin : g_syndrome
    localparam int SQUARINGS = (j % 4 == 0) ? 2 : (j % 2 == 0) ? 1 : 0;
    localparam int POINT = (j >> SQUARINGS) / 2;

    for (genvar k = 0; k < 8; k++) begin : g_bit
      localparam logic [POINT_BITS-1:0] MASK = combine_mask(SQUARINGS, k);

      assign syndrome_next[8*j+k] = ^(s1_point_value[POINT] & MASK);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag <= s1_tag;
      s2_entry <= s1_entry;
      s2_syndrome <= syndrome_next;
    end
  end

  assign busy = s1_valid | s2_valid;

endmodule
