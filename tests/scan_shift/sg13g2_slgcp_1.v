// ============================================================================
// sg13g2_slgcp_1.v : two-state model of the scan clock gate
// ============================================================================
// The kit's Liberty describes this cell by a state table, which read_liberty
// leaves out, so the cell library built from it lacks the clock gate.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // latch open while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
