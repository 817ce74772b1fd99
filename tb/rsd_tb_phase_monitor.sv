module rsd_tb_phase_monitor (
  input  logic    clk_core_out,
  input  logic    enable,
  input  longint  limit_ps,
  input  longint  hbm_rise_ps,
  input  longint  hbm_fall_ps,
  input  longint  soc_rise_ps,
  input  longint  soc_fall_ps,
  output longint  min_phase_ps,
  output int      hbm_pulses,
  output int      soc_pulses
);

  timeunit 1ns;
  timeprecision 1ps;

  import rsd_tb_code::fail;

  longint last_edge_ps;
  int owner;

  // read into a variable first: one simulator takes $realtime in an
  // expression as whole time units
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($rtoi(now_ns() * 1000.0 + 0.5));
  endfunction

  initial begin
    min_phase_ps = 64'sd1000000000;
    hbm_pulses = 0;
    soc_pulses = 0;
    last_edge_ps = -1;
    owner = 0;
  end

  always @(enable) begin
    last_edge_ps = -1;
    owner = 0;
  end

  // Every pulse of clk_core_out must be one whole pulse of one source:
  // it rises with a source edge and falls with the same source. With zero
  // delay this also rules out any overlap of the two gated clocks.
  always @(clk_core_out) begin
    longint now;
    longint phase;
    now = now_ps();
    if (enable === 1'b1) begin
      if (clk_core_out !== 1'b0 && clk_core_out !== 1'b1) begin
        fail("clk_core_out is unknown");
      end else begin
        if (last_edge_ps >= 0) begin
          phase = now - last_edge_ps;
          if (phase < min_phase_ps) begin
            min_phase_ps = phase;
          end
          if (phase < limit_ps) begin
            fail($sformatf("clk_core_out %s phase of %0d ps", clk_core_out ? "low" : "high", phase));
          end
        end
        if (clk_core_out === 1'b1) begin
          if (hbm_rise_ps == now && soc_rise_ps == now) begin
            owner = 3;
          end else if (hbm_rise_ps == now) begin
            owner = 1;
            hbm_pulses++;
          end else if (soc_rise_ps == now) begin
            owner = 2;
            soc_pulses++;
          end else begin
            owner = 0;
            fail("clk_core_out rises on no source edge");
          end
        end else if (owner == 1 && hbm_fall_ps != now) begin
          fail("clk_core_out pulse from clk_hbm does not end with it");
        end else if (owner == 2 && soc_fall_ps != now) begin
          fail("clk_core_out pulse from clk_soc does not end with it");
        end else if (owner == 3 && hbm_fall_ps != now && soc_fall_ps != now) begin
          fail("clk_core_out pulse ends with neither source");
        end
        last_edge_ps = now;
      end
    end
  end

endmodule
