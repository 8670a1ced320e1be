// ============================================================================
// tmrx_cic_comb.sv : CIC comb in three borrow-delayed segments
// ============================================================================
module tmrx_cic_comb #(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [2:0]       token,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] difference
);

  localparam int TOP = WIDTH - 40;

  logic [WIDTH-1:0] delayed;
  logic             borrow_low;
  logic             borrow_middle;
  logic [20:0]      low_difference;
  logic [20:0]      middle_difference;

  // token[s] marks the sample at which segment s takes its decimated value
  assign low_difference    = {1'b0, value[19:0]} - {1'b0, delayed[19:0]};
  assign middle_difference = {1'b0, value[39:20]} - {1'b0, delayed[39:20]} - {20'd0, borrow_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed       <= '0;
      difference    <= '0;
      borrow_low    <= 1'b0;
      borrow_middle <= 1'b0;
    end else if (enable) begin
      if (token[0]) begin
        difference[19:0] <= low_difference[19:0];
        borrow_low       <= low_difference[20];
        delayed[19:0]    <= value[19:0];
      end
      if (token[1]) begin
        difference[39:20] <= middle_difference[19:0];
        borrow_middle     <= middle_difference[20];
        delayed[39:20]    <= value[39:20];
      end
      if (token[2]) begin
        difference[WIDTH-1:40] <= value[WIDTH-1:40] - delayed[WIDTH-1:40] - {{(TOP - 1){1'b0}}, borrow_middle};
        delayed[WIDTH-1:40]    <= value[WIDTH-1:40];
      end
    end
  end

endmodule
