module rsd_engine_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // GF(16) over x^4 + x + 1
  function automatic logic [3:0] nibble_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'b0010011 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    logic [3:0] result;
    result = '0;
    for (int b = 1; b < 16; b++) begin
      if (nibble_mul(a, 4'(b)) == 4'h1) begin
        result = 4'(b);
      end
    end
    return result;
  endfunction

  // GF(256) as pairs over y^2 + y + LAMBDA
  function automatic logic [3:0] find_lambda();
    logic [3:0] lambda;
    logic reachable;
    lambda = '0;
    for (int candidate = 15; candidate >= 1; candidate--) begin
      reachable = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if ((nibble_mul(4'(t), 4'(t)) ^ 4'(t)) == 4'(candidate)) begin
          reachable = 1'b1;
        end
      end
      if (!reachable) begin
        lambda = 4'(candidate);
      end
    end
    return lambda;
  endfunction

  localparam logic [3:0] LAMBDA = find_lambda();

  function automatic logic [7:0] pair_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    high = nibble_mul(a[7:4], b[7:4]);
    return {high ^ nibble_mul(a[7:4], b[3:0]) ^ nibble_mul(a[3:0], b[7:4]),
            nibble_mul(a[3:0], b[3:0]) ^ nibble_mul(LAMBDA, high)};
  endfunction

  function automatic logic [7:0] change_basis(input logic [7:0] a, input logic [63:0] columns);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (a[i]) begin
        result = result ^ columns[8*i +: 8];
      end
    end
    return result;
  endfunction

  // columns are the powers of a root of 0x11d among the pairs
  function automatic logic [63:0] find_basis();
    logic [63:0] columns;
    logic [7:0] power [9];
    logic found;
    columns = '0;
    found = 1'b0;
    for (int candidate = 2; candidate < 256; candidate++) begin
      power[0] = 8'h01;
      for (int i = 1; i <= 8; i++) begin
        power[i] = pair_mul(power[i-1], 8'(candidate));
      end
      if (!found && (power[8] ^ power[4] ^ power[3] ^ power[2] ^ power[0]) == 8'h00) begin
        found = 1'b1;
        for (int i = 0; i < 8; i++) begin
          columns[8*i +: 8] = power[i];
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0] BASIS = find_basis();

  function automatic logic [63:0] find_unbasis();
    logic [63:0] columns;
    columns = '0;
    for (int a = 1; a < 256; a++) begin
      for (int k = 0; k < 8; k++) begin
        if (change_basis(8'(a), BASIS) == 8'(1 << k)) begin
          columns[8*k +: 8] = 8'(a);
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0] UNBASIS = find_unbasis();

  logic [7:0] pair;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign pair = change_basis(value, BASIS);
  assign norm = nibble_mul(nibble_mul(pair[7:4], pair[7:4]), LAMBDA) ^ nibble_mul(pair[7:4], pair[3:0]) ^
                nibble_mul(pair[3:0], pair[3:0]);
  assign norm_inverse = nibble_inverse(norm);
  assign inverse = change_basis({nibble_mul(pair[7:4], norm_inverse), nibble_mul(pair[7:4] ^ pair[3:0], norm_inverse)},
                                UNBASIS);

endmodule
