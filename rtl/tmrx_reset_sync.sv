// ============================================================================
// tmrx_reset_sync.sv : asynchronous assert, two-stage synchronous release
// ============================================================================
module tmrx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan shift must not be cleared by a reset that the chains pass through
  assign rst_sync_n = stage_2 | scan_mode;

endmodule
