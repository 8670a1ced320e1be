// ============================================================================
// tmrx_loop_filter.sv : proportional-integral loop filter, power-of-two gains
// ============================================================================
module tmrx_loop_filter #(
  parameter int ERROR_WIDTH = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   restart,
  input  logic [31:0]            base,
  input  logic                   start,
  input  logic [ERROR_WIDTH-1:0] error,
  input  logic [4:0]             kp_shift,
  input  logic [4:0]             ki_shift,
  output logic [31:0]            word,
  output logic [31:0]            integral
);

  logic [47:0] error_wide;
  logic [47:0] integral_term;
  logic [47:0] proportional_term;
  logic [47:0] integrator;
  logic [4:1]  step;
  logic        integrator_carry_low;
  logic        integrator_carry_middle;
  logic        sum_carry_low;
  logic        sum_carry_middle;
  logic [16:0] integrator_low;
  logic [16:0] integrator_middle;
  logic [16:0] sum_low;
  logic [16:0] sum_middle;

  assign error_wide = {{(48 - ERROR_WIDTH){error[ERROR_WIDTH-1]}}, error};

  // segment adds
  // The 48-bit integrator and sum are split into 16-bit segments one
  // sample apart; the next start is at least four samples later.
  assign integrator_low    = {1'b0, integrator[15:0]} + {1'b0, integral_term[15:0]};
  assign integrator_middle = {1'b0, integrator[31:16]} + {1'b0, integral_term[31:16]} + {16'd0, integrator_carry_low};
  assign sum_low           = {1'b0, integrator[15:0]} + {1'b0, proportional_term[15:0]};
  assign sum_middle        = {1'b0, integrator[31:16]} + {1'b0, proportional_term[31:16]} + {16'd0, sum_carry_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step                    <= '0;
      integral_term           <= '0;
      proportional_term       <= '0;
      integrator              <= '0;
      integrator_carry_low    <= 1'b0;
      integrator_carry_middle <= 1'b0;
      sum_carry_low           <= 1'b0;
      sum_carry_middle        <= 1'b0;
      word                    <= '0;
      integral                <= '0;
    end else if (restart) begin
      step                    <= '0;
      integral_term           <= '0;
      proportional_term       <= '0;
      integrator              <= {base, 16'd0};
      integrator_carry_low    <= 1'b0;
      integrator_carry_middle <= 1'b0;
      sum_carry_low           <= 1'b0;
      sum_carry_middle        <= 1'b0;
      word                    <= base;
      integral                <= base;
    end else if (enable) begin
      step <= {step[3:1], start};

      // gain terms
      if (start) begin
        integral_term     <= error_wide << ki_shift;
        proportional_term <= error_wide << kp_shift;
      end

      // integrator low, sum carry
      if (step[1]) begin
        integrator[15:0]     <= integrator_low[15:0];
        integrator_carry_low <= integrator_low[16];
      end

      // integrator middle, sum low
      if (step[2]) begin
        integrator[31:16]       <= integrator_middle[15:0];
        integrator_carry_middle <= integrator_middle[16];
        sum_carry_low           <= sum_low[16];
      end

      // integrator high, word low
      if (step[3]) begin
        integrator[47:32] <= integrator[47:32] + integral_term[47:32] + {15'd0, integrator_carry_middle};
        word[15:0]        <= sum_middle[15:0];
        sum_carry_middle  <= sum_middle[16];
      end

      // word high, status
      if (step[4]) begin
        word[31:16] <= integrator[47:32] + proportional_term[47:32] + {15'd0, sum_carry_middle};
        integral    <= integrator[47:16];
      end
    end
  end

endmodule
