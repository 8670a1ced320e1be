// ============================================================================
// reset_crossing_bad.sv : register loaded under another domain's reset
// ============================================================================
module reset_crossing_bad (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       send_b,
  input  logic [7:0] data_b,
  output logic [7:0] data_a
);

  logic       toggle_b;
  logic [7:0] held_b;
  logic       b_released_1;
  logic       b_released_2;
  logic       handshake_rst_n;
  logic       toggle_a_1;
  logic       toggle_a_2;
  logic       toggle_seen;
  logic       load;

  // sender
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      toggle_b <= 1'b0;
      held_b   <= '0;
    end else if (send_b) begin
      toggle_b <= !toggle_b;
      held_b   <= data_b;
    end
  end

  // reset B on clk_a, asserted asynchronously
  always_ff @(posedge clk_a or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_released_1 <= 1'b0;
      b_released_2 <= 1'b0;
    end else begin
      b_released_1 <= 1'b1;
      b_released_2 <= b_released_1;
    end
  end

  assign handshake_rst_n = rst_a_n && b_released_2;

  // receiver handshake
  always_ff @(posedge clk_a or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      toggle_a_1  <= 1'b0;
      toggle_a_2  <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_a_1  <= toggle_b;
      toggle_a_2  <= toggle_a_1;
      toggle_seen <= toggle_a_2;
    end
  end

  assign load = toggle_a_2 != toggle_seen;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      data_a <= '0;
    end else if (load) begin
      data_a <= held_b;
    end
  end

endmodule
