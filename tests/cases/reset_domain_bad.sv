// ============================================================================
// reset_domain_bad.sv : register of one clock loaded under another reset
// ============================================================================
// held is cleared by reset A only and loads, on the clock that both resets
// share, from registers that reset B clears between two edges. Clearing the
// toggles also makes capture 1.
module reset_domain_bad (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       acknowledge,
  input  logic [7:0] data,
  output logic [7:0] held
);

  logic [7:0] status_b;
  logic       toggle_b;
  logic       acknowledge_b;
  logic       capture;

  // source registers in reset B
  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) begin
      status_b      <= '0;
      acknowledge_b <= 1'b0;
    end else begin
      status_b      <= data;
      acknowledge_b <= acknowledge;
    end
  end

  assign capture = toggle_b == acknowledge_b;

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) begin
      toggle_b <= 1'b0;
    end else if (capture) begin
      toggle_b <= !toggle_b;
    end
  end

  // held in reset A
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      held <= '0;
    end else if (capture) begin
      held <= status_b;
    end
  end

endmodule
