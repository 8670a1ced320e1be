// ============================================================================
// tmrx_carry_save_add.sv : three-input adder with one carry-propagate add
// ============================================================================
module tmrx_carry_save_add #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  assign partial_sum = a ^ b ^ c;
  assign partial_carry = ((a & b) | (a & c) | (b & c)) << 1;
  tmrx_prefix_add #(.WIDTH(WIDTH)) u_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (sum)
  );

endmodule
