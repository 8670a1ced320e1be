// ============================================================================
// tmrx_cordic_stage.sv : two merged vectoring micro-rotations
// ============================================================================
module tmrx_cordic_stage #(
  parameter int FIRST = 1,
  parameter int XY_WIDTH = 22,
  parameter int Z_WIDTH = 20
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [XY_WIDTH-1:0] in_x,
  input  logic signed [XY_WIDTH-1:0] in_y,
  input  logic        [Z_WIDTH-1:0]  in_z,
  input  logic                       in_valid,
  output logic signed [XY_WIDTH-1:0] out_x,
  output logic signed [XY_WIDTH-1:0] out_y,
  output logic        [Z_WIDTH-1:0]  out_z,
  output logic                       out_valid
);

  localparam int SECOND = FIRST + 1;
  localparam int CROSS = FIRST + SECOND;

  // atan(2^-k) in units of 2^-20 turn
  function automatic logic [Z_WIDTH-1:0] angle(input int k);
    case (k)
      1:       angle = Z_WIDTH'(77376);
      2:       angle = Z_WIDTH'(40884);
      3:       angle = Z_WIDTH'(20753);
      4:       angle = Z_WIDTH'(10417);
      5:       angle = Z_WIDTH'(5213);
      6:       angle = Z_WIDTH'(2607);
      7:       angle = Z_WIDTH'(1304);
      8:       angle = Z_WIDTH'(652);
      9:       angle = Z_WIDTH'(326);
      10:      angle = Z_WIDTH'(163);
      11:      angle = Z_WIDTH'(81);
      12:      angle = Z_WIDTH'(41);
      13:      angle = Z_WIDTH'(20);
      14:      angle = Z_WIDTH'(10);
      default: angle = '0;
    endcase
  endfunction

  localparam logic [Z_WIDTH-1:0] BOTH_UP = angle(FIRST) + angle(SECOND);
  localparam logic [Z_WIDTH-1:0] FIRST_UP = angle(FIRST) - angle(SECOND);
  localparam logic [Z_WIDTH-1:0] SECOND_UP = angle(SECOND) - angle(FIRST);
  localparam logic [Z_WIDTH-1:0] BOTH_DOWN = -(angle(FIRST) + angle(SECOND));

  logic                first_up;
  logic                second_up;
  logic [XY_WIDTH-1:0] x_first;
  logic [XY_WIDTH-1:0] y_first;
  logic [XY_WIDTH-1:0] x_second;
  logic [XY_WIDTH-1:0] y_second;
  logic [XY_WIDTH-1:0] x_cross;
  logic [XY_WIDTH-1:0] y_cross;
  logic [XY_WIDTH-1:0] y_middle;
  logic [XY_WIDTH-1:0] x_up;
  logic [XY_WIDTH-1:0] x_down;
  logic [XY_WIDTH-1:0] y_up;
  logic [XY_WIDTH-1:0] y_down;
  logic [Z_WIDTH-1:0]  z_up;
  logic [Z_WIDTH-1:0]  z_down;

  assign x_first = in_x >>> FIRST;
  assign y_first = in_y >>> FIRST;
  assign x_second = in_x >>> SECOND;
  assign y_second = in_y >>> SECOND;
  assign x_cross = in_x >>> CROSS;
  assign y_cross = in_y >>> CROSS;

  // directions of both micro-rotations
  assign first_up = !in_y[XY_WIDTH-1];
  tmrx_prefix_add #(.WIDTH(XY_WIDTH)) u_y_middle (
    .a        (in_y),
    .b        (first_up ? ~x_first : x_first),
    .carry_in (first_up),
    .sum      (y_middle)
  );

  assign second_up = !y_middle[XY_WIDTH-1];

  // Both outcomes of the second direction are summed while its sign resolves,
  // because two carry-propagate adds in series do not fit the cycle.
  tmrx_four_input_add #(.WIDTH(XY_WIDTH)) u_x_up (
    .a        (in_x),
    .b        (first_up ? y_first : ~y_first),
    .c        (y_second),
    .d        (first_up ? ~x_cross : x_cross),
    .carry_in ({2'b00, 1'b1}),
    .sum      (x_up)
  );

  tmrx_four_input_add #(.WIDTH(XY_WIDTH)) u_x_down (
    .a        (in_x),
    .b        (first_up ? y_first : ~y_first),
    .c        (~y_second),
    .d        (first_up ? x_cross : ~x_cross),
    .carry_in ({!first_up, !first_up, 1'b1}),
    .sum      (x_down)
  );

  tmrx_four_input_add #(.WIDTH(XY_WIDTH)) u_y_up (
    .a        (in_y),
    .b        (first_up ? ~x_first : x_first),
    .c        (~x_second),
    .d        (first_up ? ~y_cross : y_cross),
    .carry_in ({first_up, first_up, 1'b1}),
    .sum      (y_up)
  );

  tmrx_four_input_add #(.WIDTH(XY_WIDTH)) u_y_down (
    .a        (in_y),
    .b        (first_up ? ~x_first : x_first),
    .c        (x_second),
    .d        (first_up ? y_cross : ~y_cross),
    .carry_in ({2'b00, 1'b1}),
    .sum      (y_down)
  );

  // z for both second directions, like x and y
  assign z_up = in_z + (first_up ? BOTH_UP : SECOND_UP);
  assign z_down = in_z + (first_up ? FIRST_UP : BOTH_DOWN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x     <= '0;
      out_y     <= '0;
      out_z     <= '0;
      out_valid <= 1'b0;
    end else begin
      out_x     <= second_up ? x_up : x_down;
      out_y     <= second_up ? y_up : y_down;
      out_z     <= second_up ? z_up : z_down;
      out_valid <= in_valid;
    end
  end

endmodule
