module rsd_slow_engine
  import rsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] syndrome,
  output logic        idle,
  output logic        done,
  output logic        uncorrectable,
  output logic [2:0]  error_count,
  output logic [27:0] error_position,
  output logic [31:0] error_value,
  input  logic        release_ack
);

  localparam int T = MAX_ERRORS;
  localparam int CELLS = 3 * T + 1;
  localparam int LANES = 8;
  localparam int BATCHES = NUM_SYMBOLS / LANES;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCATOR,
    PHASE_SEARCH,
    PHASE_VALUE,
    PHASE_DONE
  } phase_t;

  // karatsuba products, reduced once after the sum
  function automatic logic [6:0] carryless_nibble(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    return product;
  endfunction

  function automatic logic [14:0] carryless(input logic [7:0] a, input logic [7:0] b);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] middle;
    low = carryless_nibble(a[3:0], b[3:0]);
    high = carryless_nibble(a[7:4], b[7:4]);
    middle = carryless_nibble(a[3:0] ^ a[7:4], b[3:0] ^ b[7:4]) ^ low ^ high;
    return (15'(high) << 8) ^ (15'(middle) << 4) ^ 15'(low);
  endfunction

  function automatic logic [7:0] reduce(input logic [14:0] wide);
    logic [14:0] folded;
    folded = wide;
    for (int i = 14; i >= 8; i--) begin
      if (folded[i]) begin
        folded = folded ^ (15'h11d << (i - 8));
      end
    end
    return folded[7:0];
  endfunction

  phase_t phase;
  logic [3:0] step;
  logic last_step;

  logic [7:0] delta [CELLS];
  logic [7:0] theta [CELLS-1];
  // theta 12 is one until the first swap and zero after it, so it needs one bit
  logic       theta_top;
  logic [7:0] gamma;
  logic signed [4:0] k;

  logic [7:0] delta_update [CELLS];
  logic [7:0] delta_stride [2*T+1];
  logic       swap;

  logic [LANES-1:0] root;
  logic [7:0]       lane_odd [LANES];
  logic [7:0]       lane_omega [LANES];
  logic [3:0]       lane_rank [LANES];
  logic [3:0]       root_total;

  logic [2:0]  root_count;
  logic [6:0]  slot_position [T];
  logic [7:0]  slot_value [T];
  logic [7:0]  slot_odd [T];
  logic [T-1:0] slot_hit;
  logic [6:0]  capture_position [T];
  logic [7:0]  capture_value [T];
  logic [7:0]  capture_odd [T];

  logic [7:0] inverse;
  logic [7:0] inverse_input;
  logic [7:0] inverse_output;
  logic [1:0] product_slot;
  logic [7:0] product;
  logic [2:0] register_length;
  logic       failed;

  // control
  always_comb begin
    case (phase)
      PHASE_LOCATOR: last_step = step == 4'd7;
      PHASE_SEARCH:  last_step = step == 4'(BATCHES - 1);
      PHASE_VALUE:   last_step = step == 4'(T);
      default:       last_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
    end else begin
      if (last_step) begin
        step <= '0;
      end else begin
        step <= step + 4'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          step <= '0;
          if (start) begin
            phase <= PHASE_LOCATOR;
          end
        end
        PHASE_LOCATOR: begin
          if (last_step) begin
            phase <= PHASE_SEARCH;
          end
        end
        PHASE_SEARCH: begin
          if (last_step) begin
            phase <= PHASE_VALUE;
          end
        end
        PHASE_VALUE: begin
          if (last_step) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
          step <= '0;
          if (release_ack) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = phase == PHASE_IDLE;
  assign done = phase == PHASE_DONE;

  // riBM update
  assign swap = (delta[0] != 8'h00) && !k[4];

  always_comb begin
    for (int i = 0; i < CELLS - 1; i++) begin
      delta_update[i] = reduce(carryless(delta[i+1], gamma) ^ carryless(theta[i], delta[0]));
    end
    delta_update[CELLS-1] = theta_top ? delta[0] : 8'h00;
  end

  // chien stride, omega terms raised by x^8
  for (genvar j = 0; j <= 2 * T; j++) begin : g_stride
    localparam int DEGREE = (j < T) ? j + 2 * T : j - T;
    localparam logic [7:0] FACTOR = gf_pow(LANES * DEGREE);
    assign delta_stride[j] = gf_mul(delta[j], FACTOR);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= '0;
      end
      for (int i = 0; i < CELLS - 1; i++) begin
        theta[i] <= '0;
      end
      theta_top <= 1'b0;
      gamma <= '0;
      k <= '0;
    end else if (idle && start) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= (i < 2 * T) ? syndrome[8*i +: 8] : 8'h00;
      end
      delta[CELLS-1] <= 8'h01;
      for (int i = 0; i < CELLS - 1; i++) begin
        theta[i] <= (i < 2 * T) ? syndrome[8*i +: 8] : 8'h00;
      end
      theta_top <= 1'b1;
      gamma <= 8'h01;
      k <= '0;
    end else if (phase == PHASE_LOCATOR) begin
      delta <= delta_update;
      if (swap) begin
        for (int i = 0; i < CELLS - 2; i++) begin
          theta[i] <= delta[i+1];
        end
        theta[CELLS-2] <= delta[CELLS-1];
        theta_top <= 1'b0;
        gamma <= delta[0];
        k <= -k - 5'sd1;
      end else begin
        k <= k + 5'sd1;
      end
    end else if (phase == PHASE_SEARCH) begin
      for (int j = 0; j <= 2 * T; j++) begin
        delta[j] <= delta_stride[j];
      end
    end
  end

  // chien lanes
  // a lane gives x^8 omega(x) and x lambda'(x) at x = alpha^(i-71). forney on the riBM evaluator
  // carries X^-7, which is x^8 / x, so the error value is the plain ratio of the two.
  for (genvar m = 0; m < LANES; m++) begin : g_lane
    localparam int SHIFT = m - (NUM_SYMBOLS - 1);
    logic [7:0] term [2*T+1];

    for (genvar j = 0; j <= 2 * T; j++) begin : g_term
      localparam int DEGREE = (j < T) ? j + 2 * T : j - T;
      localparam logic [7:0] FACTOR = gf_pow(DEGREE * SHIFT);
      assign term[j] = gf_mul(delta[j], FACTOR);
    end

    assign lane_omega[m] = term[0] ^ term[1] ^ term[2] ^ term[3];
    assign lane_odd[m] = term[T+1] ^ term[T+3];
    assign root[m] = (term[T] ^ term[T+2] ^ term[T+4] ^ lane_odd[m]) == 8'h00;
  end

  // slot capture
  always_comb begin
    root_total = {1'b0, root_count};
    for (int m = 0; m < LANES; m++) begin
      lane_rank[m] = root_total;
      root_total = root_total + {3'd0, root[m]};
    end
  end

  always_comb begin
    for (int s = 0; s < T; s++) begin
      slot_hit[s] = 1'b0;
      capture_position[s] = '0;
      capture_value[s] = '0;
      capture_odd[s] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (root[m] && lane_rank[m] == 4'(s)) begin
          slot_hit[s] = 1'b1;
          capture_position[s] = capture_position[s] | {step, 3'(m)};
          capture_value[s] = capture_value[s] | lane_omega[m];
          capture_odd[s] = capture_odd[s] | lane_odd[m];
        end
      end
    end
  end

  // forney
  assign inverse_input = slot_odd[step[1:0]];
  assign product_slot = step[1:0] - 2'd1;
  assign product = reduce(carryless(slot_value[product_slot], inverse));
  assign register_length = 3'(4'(T) - {1'b0, k[3:1]});
  assign failed = k[4] || (root_count != register_length);

  rsd_engine_inverse u_inverse (
    .value(inverse_input),
    .inverse(inverse_output)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse <= '0;
    end else begin
      inverse <= inverse_output;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < T; s++) begin
        slot_position[s] <= '0;
        slot_value[s] <= '0;
        slot_odd[s] <= '0;
      end
      root_count <= '0;
      uncorrectable <= 1'b0;
    end else if (idle && start) begin
      for (int s = 0; s < T; s++) begin
        slot_position[s] <= '0;
        slot_value[s] <= '0;
        slot_odd[s] <= '0;
      end
      root_count <= '0;
      uncorrectable <= 1'b0;
    end else if (phase == PHASE_SEARCH) begin
      for (int s = 0; s < T; s++) begin
        if (slot_hit[s]) begin
          slot_position[s] <= capture_position[s];
          slot_value[s] <= capture_value[s];
          slot_odd[s] <= capture_odd[s];
        end
      end
      root_count <= root_total[2:0];
    end else if (phase == PHASE_VALUE) begin
      if (step == 4'd0 && failed) begin
        for (int s = 0; s < T; s++) begin
          slot_position[s] <= '0;
          slot_value[s] <= '0;
          slot_odd[s] <= '0;
        end
        root_count <= '0;
        uncorrectable <= 1'b1;
      end else if (step != 4'd0) begin
        slot_value[product_slot] <= product;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < T; s++) begin
      error_position[7*s +: 7] = slot_position[s];
      error_value[8*s +: 8] = slot_value[s];
    end
  end

  assign error_count = root_count;

  // with L at most four the locator has degree at most L and a nonzero constant term, so at most L roots
  function automatic logic [3:0] locator_degree();
    logic [3:0] degree;
    degree = '0;
    for (int j = 1; j <= T; j++) begin
      if (delta[T+j] != 8'h00) begin
        degree = 4'(j);
      end
    end
    return degree;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) start |-> idle);
  assert property (@(posedge clk) disable iff (!rst_n) release_ack |-> done);
  assert property (@(posedge clk) disable iff (!rst_n)
    (phase == PHASE_VALUE && step == 4'd0 && !k[4]) |-> delta[T] != 8'h00 && locator_degree() <= {1'b0, register_length});
  assert property (@(posedge clk) disable iff (!rst_n) (phase == PHASE_SEARCH && !k[4]) |-> root_total <= 4'(T));

endmodule
