// ============================================================================
// tmrx_cic_output.sv : CIC output shift, rounding and saturation
// ============================================================================
module tmrx_cic_output #(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [1:0]       token,
  input  logic [5:0]       shift,
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result
);

  logic signed [WIDTH:0] shifted;
  logic [WIDTH-1:0]      floor_value;
  logic                  round_bit;
  logic                  positive_overflow;
  logic                  negative_overflow;
  logic [15:0]           rounded;
  logic [15:0]           result_next;

  // saturation
  // Only the low 16 bits are incremented; the overflow tests look at the
  // floor value and the rounding bit, so no wide carry is needed.
  assign floor_value       = shifted[WIDTH:1];
  assign round_bit         = shifted[0];
  assign positive_overflow = !floor_value[WIDTH-1] && ((|floor_value[WIDTH-2:15]) || ((&floor_value[14:0]) && round_bit));
  assign negative_overflow = floor_value[WIDTH-1] && !(&floor_value[WIDTH-2:15]);
  assign rounded           = floor_value[15:0] + {15'd0, round_bit};

  always_comb begin
    if (positive_overflow) begin
      result_next = 16'h7FFF;
    end else if (negative_overflow) begin
      result_next = 16'h8000;
    end else begin
      result_next = rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      result  <= '0;
    end else if (enable) begin
      if (token[0]) begin
        shifted <= signed'({value, 1'b0}) >>> shift;
      end
      if (token[1]) begin
        result <= result_next;
      end
    end
  end

endmodule
