// ============================================================================
// icg_scan_enable_held.v
// One kit clock gate and the register behind it, for
// tests/cases/icg_scan_enable_held.sh
// ============================================================================

module icg_scan_enable_held (
  input  clk,
  input  enable,
  input  scan_en,
  input  d,
  output q
);

  wire gated_clk;

  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(gated_clk), .D(d), .QN(q));

endmodule
