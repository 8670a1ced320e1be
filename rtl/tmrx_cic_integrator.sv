// ============================================================================
// tmrx_cic_integrator.sv : CIC integrator in three carry-delayed segments
// ============================================================================
module tmrx_cic_integrator #(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  localparam int TOP = WIDTH - 40;

  logic        carry_low;
  logic        carry_middle;
  logic [20:0] low_sum;
  logic [20:0] middle_sum;

  // Segment s of total and addend trails segment 0 by s samples, so each
  // carry is registered and added into the segment above at the next sample.
  assign low_sum    = {1'b0, total[19:0]} + {1'b0, addend[19:0]};
  assign middle_sum = {1'b0, total[39:20]} + {1'b0, addend[39:20]} + {20'd0, carry_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total        <= '0;
      carry_low    <= 1'b0;
      carry_middle <= 1'b0;
    end else if (enable) begin
      total[19:0]       <= low_sum[19:0];
      carry_low         <= low_sum[20];
      total[39:20]      <= middle_sum[19:0];
      carry_middle      <= middle_sum[20];
      total[WIDTH-1:40] <= total[WIDTH-1:40] + addend[WIDTH-1:40] + {{(TOP - 1){1'b0}}, carry_middle};
    end
  end

endmodule
