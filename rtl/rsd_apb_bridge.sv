module rsd_apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        request_done,
  output logic [31:0] request_read_data,
  output logic        request_error,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request_toggle;
  logic        request_pending;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic [31:0] response_read_data;
  logic        response_error;

  // pclk half
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
      held_write <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
      request_pending <= 1'b1;
      held_write <= request_write;
    end else if (request_done) begin
      request_pending <= 1'b0;
    end
  end

  // The address and data keep their value through a reset. A core half
  // that samples them while the pclk half resets then sees either the old
  // access or a read of the same address, never a mixed address.
  always_ff @(posedge pclk) begin
    if (request) begin
      held_address <= request_address;
      held_write_data <= request_write_data;
    end
  end

  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // The synchronizers clear as soon as their reset falls, so both strobes are
  // gated with the reset to keep a toggle mismatch from showing for the rest
  // of that cycle.
  assign request_done = pclk_rst_n & request_pending & (acknowledge_sync == request_toggle);

  // response registers of the core half, stable well before the
  // acknowledge is seen here
  assign request_read_data = response_read_data;
  assign request_error = response_error;

  // core half
  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign access_valid = core_rst_n & (request_sync ^ request_seen);
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  // The error flag resets to 1. When a reset of the core half alone returns
  // the acknowledge to the value that an open request waits for, that
  // request completes with an error. The read data keep their value, so a
  // completion that crosses a reset never carries a half-cleared word.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_error <= 1'b1;
    end else begin
      request_seen <= request_sync;
      if (access_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        response_error <= access_error;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_done) begin
      response_read_data <= access_read_data;
    end
  end

  // one request at a time
  single_request: assert property (@(posedge pclk) disable iff (!pclk_rst_n) request |-> !request_pending);

endmodule
