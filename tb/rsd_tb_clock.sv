module rsd_tb_clock (
  input  var real period_ns,
  input  logic    run,
  output logic    clk,
  output longint  rise_ps,
  output longint  fall_ps
);

  timeunit 1ns;
  timeprecision 1ps;

  real next_edge;

  // read into a variable first: one simulator takes $realtime in an
  // expression as whole time units
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0 + 0.5);
  endfunction

  // Edges are placed on an exact real-time grid and rounded to 1 ps, so the
  // mean period is exact. A stop or start always falls on a whole pulse.
  initial begin
    clk = 1'b0;
    rise_ps = -1;
    fall_ps = -1;
    next_edge = 0.0;
    forever begin
      wait (run === 1'b1);
      next_edge = now_ns();
      while (run === 1'b1) begin
        rise_ps = now_ps();
        clk = 1'b1;
        next_edge += period_ns / 2.0;
        #(next_edge - now_ns());
        fall_ps = now_ps();
        clk = 1'b0;
        next_edge += period_ns / 2.0;
        #(next_edge - now_ns());
      end
    end
  end

endmodule
