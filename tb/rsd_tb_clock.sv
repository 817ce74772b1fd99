module rsd_tb_clock (
  input  var real period_ns,
  input  logic    run,
  output logic    clk,
  output longint  rise_ps,
  output longint  fall_ps
);

  timeunit 1ns;
  timeprecision 1ps;

  longint period_ps;
  longint high_ps;
  longint low_ps;

  // Read into a variable first, because one simulator takes $realtime in an
  // expression as whole time units. The cast to an integer rounds in one
  // simulator and truncates in another, so $rtoi truncates explicitly.
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($rtoi(now_ns() * 1000.0 + 0.5));
  endfunction

  // Each phase is a whole number of picoseconds, the high phase the shorter
  // one when the period is odd (444 and 445 ps for 0.8889 ns, a period
  // 0.01% long). A stop or start always falls on a whole pulse.
  initial begin
    clk = 1'b0;
    rise_ps = -1;
    fall_ps = -1;
    forever begin
      wait (run === 1'b1);
      period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
      high_ps = period_ps / 2;
      low_ps = period_ps - high_ps;
      while (run === 1'b1) begin
        rise_ps = now_ps();
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        fall_ps = now_ps();
        clk = 1'b0;
        #(real'(low_ps) / 1000.0);
      end
    end
  end

endmodule
