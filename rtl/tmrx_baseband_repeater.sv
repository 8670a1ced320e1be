// ============================================================================
// tmrx_baseband_repeater.sv : register bank for the baseband broadcast
// ============================================================================
module tmrx_baseband_repeater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bb_data_in,
  input  logic        bb_valid_in,
  output logic [15:0] bb_data_out,
  output logic        bb_valid_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_data_out  <= '0;
      bb_valid_out <= 1'b0;
    end else begin
      bb_data_out  <= bb_data_in;
      bb_valid_out <= bb_valid_in;
    end
  end

endmodule
