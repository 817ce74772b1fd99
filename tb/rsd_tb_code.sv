package rsd_tb_code;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 72;
  localparam int DATA_SYMBOLS = 64;
  localparam int CHECKS = 8;
  localparam int PINS = 36;

  // the directed uncorrectable cases, S_0 in the low byte
  localparam logic [63:0] DIRECTED_SYNDROMES = 64'h19A3_ADB1_7DCE_0001;
  localparam logic [63:0] FIVE_SYMBOL_SYNDROMES = 64'h4806_20D2_0000_0000;

  typedef logic [575:0] codeword_t;
  typedef logic [511:0] data_t;
  typedef logic [63:0] syndromes_t;

  // reporting
  int failures;
  int failures_shown;
  string run_name;

  function automatic void fail(string message);
    failures++;
    if (failures_shown < 40) begin
      failures_shown++;
      $display("ERROR %0t %s: %s", $realtime, run_name, message);
    end
  endfunction

  // xorshift64*, so runs repeat in every simulator
  logic [63:0] rng_state;

  function automatic void rng_seed(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 64'd0) begin
      rng_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] rand32();
    logic [63:0] product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic logic [7:0] rand_nonzero_byte();
    return 8'(rand_range(1, 255));
  endfunction

  // Every routine with a loop sits in a class, so that a simulator which
  // inlines package functions keeps one copy of it.
  class codec;

    static logic [7:0] gf_exp [510];
    static int gf_log [256];
    static logic [7:0] generator [CHECKS + 1];

    // loop bounds held in variables, so the loops are not unrolled
    static int symbols = SYMBOLS;
    static int data_symbols = DATA_SYMBOLS;
    static int checks = CHECKS;

    static function automatic data_t rand_data();
      data_t value;
      for (int word = 0; word < 16; word++) begin
        value[32*word +: 32] = rand32();
      end
      return value;
    endfunction

    // field arithmetic
    static function automatic void code_init();
      logic [8:0] value;
      value = 9'h001;
      for (int power = 0; power < 255; power++) begin
        gf_exp[power] = value[7:0];
        gf_exp[power + 255] = value[7:0];
        gf_log[value[7:0]] = power;
        value = value << 1;
        if (value[8]) begin
          value = value ^ 9'h11D;
        end
      end
      gf_log[0] = -1;

      // g(x) = product of (x + alpha^j), j = 0 to 7, highest degree first
      for (int i = 0; i <= checks; i++) begin
        generator[i] = 8'h00;
      end
      generator[0] = 8'h01;
      for (int root = 0; root < checks; root++) begin
        for (int i = root + 1; i >= 1; i--) begin
          generator[i] = generator[i] ^ gf_mul(generator[i - 1], gf_exp[root]);
        end
      end
    endfunction

    static function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      if (a == 8'h00 || b == 8'h00) begin
        return 8'h00;
      end
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    static function automatic logic [7:0] gf_inv(logic [7:0] a);
      return gf_exp[(255 - gf_log[a]) % 255];
    endfunction

    static function automatic logic [7:0] gf_pow(int exponent);
      int reduced;
      reduced = exponent % 255;
      if (reduced < 0) begin
        reduced += 255;
      end
      return gf_exp[reduced];
    endfunction

    // systematic encoder: checks are d(x) x^8 mod g(x)
    static function automatic codeword_t encode(data_t data);
      logic [7:0] remainder [CHECKS];
      logic [7:0] feedback;
      codeword_t word;
      for (int i = 0; i < checks; i++) begin
        remainder[i] = 8'h00;
      end
      for (int i = 0; i < data_symbols; i++) begin
        feedback = data[8*i +: 8] ^ remainder[0];
        for (int k = 0; k < checks - 1; k++) begin
          remainder[k] = remainder[k + 1] ^ gf_mul(feedback, generator[k + 1]);
        end
        remainder[CHECKS - 1] = gf_mul(feedback, generator[CHECKS]);
      end
      word[511:0] = data;
      for (int k = 0; k < checks; k++) begin
        word[8*(DATA_SYMBOLS + k) +: 8] = remainder[k];
      end
      return word;
    endfunction

    static function automatic syndromes_t syndromes(codeword_t word);
      syndromes_t result;
      logic [7:0] sum;
      for (int j = 0; j < checks; j++) begin
        sum = 8'h00;
        for (int i = 0; i < symbols; i++) begin
          sum = gf_mul(sum, gf_exp[j]) ^ word[8*i +: 8];
        end
        result[8*j +: 8] = sum;
      end
      return result;
    endfunction

    // error shapes
    static function automatic int weight(codeword_t error);
      int count;
      count = 0;
      for (int i = 0; i < symbols; i++) begin
        if (error[8*i +: 8] != 8'h00) begin
          count++;
        end
      end
      return count;
    endfunction

    // pin of a nonzero error within one pin, else -1
    static function automatic int single_pin(codeword_t error);
      int pin;
      pin = -1;
      for (int i = 0; i < symbols; i++) begin
        if (error[8*i +: 8] != 8'h00) begin
          if (pin >= 0 && pin != i / 2) begin
            return -1;
          end
          pin = i / 2;
        end
      end
      return pin;
    endfunction

    // status that the decoder must give for an error of at most four symbols
    static function automatic int status_for(codeword_t error);
      int count;
      count = weight(error);
      if (count == 0) begin
        return 0;
      end
      if (single_pin(error) >= 0) begin
        return 1;
      end
      if (count <= 4) begin
        return 2;
      end
      return -1;
    endfunction

    static function automatic codeword_t pin_error(int pin, logic [7:0] e1, logic [7:0] e2);
      codeword_t error;
      error = '0;
      error[16*pin +: 8] = e1;
      error[16*pin + 8 +: 8] = e2;
      return error;
    endfunction

    // nonzero values on distinct random symbols, not all on one pin
    static function automatic codeword_t scattered_error(int count);
      codeword_t error;
      int index;
      do begin
        error = '0;
        for (int n = 0; n < count; n++) begin
          do begin
            index = rand_below(SYMBOLS);
          end while (error[8*index +: 8] != 8'h00);
          error[8*index +: 8] = rand_nonzero_byte();
        end
      end while (count > 1 && single_pin(error) >= 0);
      return error;
    endfunction

    static function automatic codeword_t random_pin_error();
      logic [7:0] e1;
      logic [7:0] e2;
      case (rand_below(3))
        0: begin e1 = 8'h00; e2 = rand_nonzero_byte(); end
        1: begin e1 = rand_nonzero_byte(); e2 = 8'h00; end
        default: begin e1 = rand_nonzero_byte(); e2 = rand_nonzero_byte(); end
      endcase
      return pin_error(rand_below(PINS), e1, e2);
    endfunction

    // error on eight given symbols whose syndromes are the target:
    // a Vandermonde system solved by elimination
    static function automatic codeword_t error_for_syndromes(syndromes_t target, int positions [CHECKS]);
      logic [7:0] matrix [CHECKS][CHECKS + 1];
      logic [7:0] scale;
      logic [7:0] factor;
      logic [7:0] swap;
      codeword_t error;
      int pivot;
      for (int j = 0; j < checks; j++) begin
        for (int k = 0; k < checks; k++) begin
          matrix[j][k] = gf_pow(j * (SYMBOLS - 1 - positions[k]));
        end
        matrix[j][CHECKS] = target[8*j +: 8];
      end
      for (int column = 0; column < checks; column++) begin
        pivot = column;
        while (matrix[pivot][column] == 8'h00) begin
          pivot++;
        end
        for (int k = 0; k <= checks; k++) begin
          swap = matrix[column][k];
          matrix[column][k] = matrix[pivot][k];
          matrix[pivot][k] = swap;
        end
        scale = gf_inv(matrix[column][column]);
        for (int k = 0; k <= checks; k++) begin
          matrix[column][k] = gf_mul(matrix[column][k], scale);
        end
        for (int row = 0; row < checks; row++) begin
          if (row != column && matrix[row][column] != 8'h00) begin
            factor = matrix[row][column];
            for (int k = 0; k <= checks; k++) begin
              matrix[row][k] = matrix[row][k] ^ gf_mul(factor, matrix[column][k]);
            end
          end
        end
      end
      error = '0;
      for (int k = 0; k < checks; k++) begin
        error[8*positions[k] +: 8] = matrix[k][CHECKS];
      end
      return error;
    endfunction

    // Any nonzero multiple of a word with the directed syndromes is
    // uncorrectable too, so these give status 3 with varied data.
    static function automatic codeword_t uncorrectable_error();
      int positions [CHECKS];
      codeword_t error;
      codeword_t scaled;
      logic [7:0] scale;
      random_positions(positions);
      error = error_for_syndromes(DIRECTED_SYNDROMES, positions);
      if (syndromes(error) !== DIRECTED_SYNDROMES) begin
        fail("bench: the directed error does not give the directed syndromes");
      end
      scale = rand_nonzero_byte();
      for (int i = 0; i < symbols; i++) begin
        scaled[8*i +: 8] = gf_mul(error[8*i +: 8], scale);
      end
      return scaled;
    endfunction

    // five symbols (0, 1, 2, 5 and 33) whose locator has all its roots in
    // the code, so only the limit on L makes the word uncorrectable
    static function automatic codeword_t five_symbol_error();
      int positions [CHECKS];
      codeword_t error;
      codeword_t scaled;
      logic [7:0] scale;
      positions = '{0, 1, 2, 5, 33, 40, 50, 60};
      error = error_for_syndromes(FIVE_SYMBOL_SYNDROMES, positions);
      if (syndromes(error) !== FIVE_SYMBOL_SYNDROMES || weight(error) != 5) begin
        fail("bench: the five-symbol error does not give its syndromes");
      end
      scale = rand_nonzero_byte();
      for (int i = 0; i < symbols; i++) begin
        scaled[8*i +: 8] = gf_mul(error[8*i +: 8], scale);
      end
      return scaled;
    endfunction

    // distinct random symbols
    static function automatic void random_positions(output int positions [CHECKS]);
      bit used [SYMBOLS];
      int index;
      for (int i = 0; i < symbols; i++) begin
        used[i] = 1'b0;
      end
      for (int k = 0; k < checks; k++) begin
        do begin
          index = rand_below(SYMBOLS);
        end while (used[index]);
        used[index] = 1'b1;
        positions[k] = index;
      end
    endfunction

  endclass

  // short names for the tests
  function automatic data_t rand_data();
    return codec::rand_data();
  endfunction

  function automatic void code_init();
    codec::code_init();
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    return codec::gf_mul(a, b);
  endfunction

  function automatic codeword_t encode(data_t data);
    return codec::encode(data);
  endfunction

  function automatic syndromes_t syndromes(codeword_t word);
    return codec::syndromes(word);
  endfunction

  function automatic int weight(codeword_t error);
    return codec::weight(error);
  endfunction

  function automatic int single_pin(codeword_t error);
    return codec::single_pin(error);
  endfunction

  function automatic int status_for(codeword_t error);
    return codec::status_for(error);
  endfunction

  function automatic codeword_t pin_error(int pin, logic [7:0] e1, logic [7:0] e2);
    return codec::pin_error(pin, e1, e2);
  endfunction

  function automatic codeword_t scattered_error(int count);
    return codec::scattered_error(count);
  endfunction

  function automatic codeword_t random_pin_error();
    return codec::random_pin_error();
  endfunction

  function automatic codeword_t error_for_syndromes(syndromes_t target, int positions [CHECKS]);
    return codec::error_for_syndromes(target, positions);
  endfunction

  function automatic void random_positions(output int positions [CHECKS]);
    codec::random_positions(positions);
  endfunction

  function automatic codeword_t uncorrectable_error();
    return codec::uncorrectable_error();
  endfunction

  function automatic codeword_t five_symbol_error();
    return codec::five_symbol_error();
  endfunction

endpackage
