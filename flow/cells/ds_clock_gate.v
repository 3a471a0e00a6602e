// Synthesis body of the clock gate wrapper, the library's integrated clock gate.
module ds_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule
