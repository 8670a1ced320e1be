// ============================================================================
// tmrx_clock_or.sv : OR of two gated clocks
// ============================================================================
module tmrx_clock_or (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  sg13g2_or2_2 u_or (
    .A (clk_0),
    .B (clk_1),
    .X (clk_out)
  );

endmodule
