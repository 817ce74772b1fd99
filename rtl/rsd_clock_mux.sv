module rsd_clock_mux (
  input  logic clk_hbm,
  input  logic clk_soc,
  input  logic scan_clk,
  input  logic pclk,
  input  logic test_mode,
  input  logic power_on_reset_n,
  input  logic select_soc,
  output logic clk_core,
  output logic pclk_muxed,
  output logic hbm_on,
  output logic soc_on
);

  logic hbm_reset_n;
  logic soc_reset_n;
  logic hbm_want;
  logic hbm_grant;
  logic soc_want;
  logic soc_grant;
  logic hbm_gated;
  logic soc_gated;
  logic functional_clock;
  logic test_mode_n;

  // power-on reset in each source clock
  rsd_reset_sync u_hbm_reset (
    .clk(clk_hbm),
    .rst_in_n(power_on_reset_n),
    .rst_out_n(hbm_reset_n)
  );

  rsd_reset_sync u_soc_reset (
    .clk(clk_soc),
    .rst_in_n(power_on_reset_n),
    .rst_out_n(soc_reset_n)
  );

  // switch handshake
  rsd_clock_mux_side #(.SIDE_IS_SOC(1'b0)) u_hbm_side (
    .clk(clk_hbm),
    .rst_n(hbm_reset_n),
    .select_soc(select_soc),
    .other_want(soc_want),
    .other_on(soc_on),
    .other_grant(soc_grant),
    .want(hbm_want),
    .on(hbm_on),
    .grant(hbm_grant)
  );

  rsd_clock_mux_side #(.SIDE_IS_SOC(1'b1)) u_soc_side (
    .clk(clk_soc),
    .rst_n(soc_reset_n),
    .select_soc(select_soc),
    .other_want(hbm_want),
    .other_on(hbm_on),
    .other_grant(hbm_grant),
    .want(soc_want),
    .on(soc_on),
    .grant(soc_grant)
  );

  // gates, combine and test select, all library cells
  ICGx2_ASAP7_75t_R u_hbm_gate (
    .CLK(clk_hbm),
    .ENA(hbm_on),
    .SE(1'b0),
    .GCLK(hbm_gated)
  );

  ICGx2_ASAP7_75t_R u_soc_gate (
    .CLK(clk_soc),
    .ENA(soc_on),
    .SE(1'b0),
    .GCLK(soc_gated)
  );

  OR2x2_ASAP7_75t_R u_combine (
    .A(hbm_gated),
    .B(soc_gated),
    .Y(functional_clock)
  );

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_core_test_mux (
    .A1(functional_clock),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_core)
  );

  AO22x2_ASAP7_75t_R u_pclk_test_mux (
    .A1(pclk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(pclk_muxed)
  );

endmodule
