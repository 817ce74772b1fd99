module rsd_slow_dispatch
  import rsd_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [POINTER_BITS-1:0]  known_pointer,
  input  logic [ENTRIES-1:0]       slow_flags,

  output logic                     syndrome_read_enable,
  output logic [ENTRY_BITS-1:0]    syndrome_read_address,
  input  logic [SYNDROME_BITS-1:0] syndrome_read_data,

  input  logic [NUM_ENGINES-1:0]   engine_idle,
  output logic [NUM_ENGINES-1:0]   engine_start,
  output logic [SYNDROME_BITS-1:0] engine_syndrome
);

  logic [POINTER_BITS-1:0] dispatch_pointer;
  logic [POINTER_BITS-1:0] dispatch_after;
  logic [ENTRY_BITS-1:0]   dispatch_entry;
  logic [NUM_ENGINES-1:0]  engine_turn;
  logic                    syndrome_loaded;
  logic                    walking;
  logic                    entry_slow;
  logic                    start;

  // walk the classified entries
  assign dispatch_entry = dispatch_pointer[ENTRY_BITS-1:0];
  assign walking = !syndrome_loaded && dispatch_pointer != known_pointer;
  assign entry_slow = slow_flags[dispatch_entry];
  assign syndrome_read_enable = walking && entry_slow;
  assign syndrome_read_address = dispatch_entry;

  // The syndrome RAM holds its read data until the next read, so a loaded
  // syndrome waits there for the engine whose turn it is.
  assign start = syndrome_loaded && (engine_idle & engine_turn) != '0;
  assign engine_start = engine_turn & {NUM_ENGINES{start}};
  assign engine_syndrome = syndrome_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_pointer <= '0;
      dispatch_after <= POINTER_BITS'(1);
      engine_turn <= NUM_ENGINES'(1);
      syndrome_loaded <= 1'b0;
    end else begin
      if ((walking && !entry_slow) || start) begin
        dispatch_pointer <= dispatch_after;
        dispatch_after <= dispatch_after + 1'b1;
      end
      if (syndrome_read_enable) begin
        syndrome_loaded <= 1'b1;
      end else if (start) begin
        syndrome_loaded <= 1'b0;
      end
      if (start) begin
        engine_turn <= (engine_turn << 1) | (engine_turn >> (NUM_ENGINES - 1));
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    dispatch_after == dispatch_pointer + 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n)
    engine_turn != '0 && (engine_turn & (engine_turn - 1'b1)) == '0);

endmodule
