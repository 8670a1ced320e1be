// ============================================================================
// tmrx_loop_gain.sv : gain multiply and shift, stages 10 and 11
// ============================================================================
module tmrx_loop_gain #(
  parameter int ALIGN = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [15:0]       phase_error,
  input  logic        [15:0]       gain,
  output logic signed [26+ALIGN:0] term
);

  logic signed [6:0]        mantissa_low;
  logic signed [5:0]        mantissa_high;
  logic signed [21:0]       full_low;
  logic signed [20:0]       full_high;
  logic signed [21:0]       product_low;
  logic signed [20:0]       product_high;
  logic        [4:0]        shift;
  logic signed [26:0]       product;
  logic signed [26+ALIGN:0] aligned;

  // stage 10, two partial products of the 11-bit mantissa
  assign mantissa_low = {1'b0, gain[5:0]};
  assign mantissa_high = {1'b0, gain[10:6]};
  assign full_low = mantissa_low * phase_error;
  assign full_high = mantissa_high * phase_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= full_low;
      product_high <= full_high;
    end
  end

  // stage 11, sum and shift; 2047 times -32768 still fits 27 bits
  assign shift = gain[15:11];
  // The sum takes the log-depth adder: as an inferred add it was the top's
  // worst path at placement (run r05, slack +0.001 ns at the slow corner).
  tmrx_prefix_add #(.WIDTH(27)) u_product_sum (
    .a        (27'(product_low)),
    .b        (27'(product_high) <<< 6),
    .carry_in (1'b0),
    .sum      (product)
  );
  assign aligned = (27 + ALIGN)'(product) <<< ALIGN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= aligned >>> shift;
    end
  end

endmodule
