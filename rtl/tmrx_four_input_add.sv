// ============================================================================
// tmrx_four_input_add.sv : four-operand carry-save adder with carry inputs
// ============================================================================
module tmrx_four_input_add #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic [2:0]       carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  // the free low bit of each carry row takes one carry input
  assign first_sum = a ^ b ^ c;
  assign first_carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), carry_in[0]};

  assign second_sum = first_sum ^ first_carry ^ d;
  assign second_carry = {(first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & d[WIDTH-2:0]) | (first_carry[WIDTH-2:0] & d[WIDTH-2:0]), carry_in[1]};

  tmrx_prefix_add #(.WIDTH(WIDTH)) u_add (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (carry_in[2]),
    .sum      (sum)
  );

endmodule
