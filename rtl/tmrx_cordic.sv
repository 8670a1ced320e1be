// ============================================================================
// tmrx_cordic.sv : vectoring CORDIC phase detector, stages 2 to 9
// ============================================================================
module tmrx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic               in_valid,
  output logic signed [15:0] phase_error,
  output logic        [15:0] magnitude,
  output logic               out_valid
);

  localparam int XY_WIDTH = 22;
  localparam int Z_WIDTH = 20;
  localparam int GUARD_BITS = 6;

  // half a turn, 45 degrees, and the rounding of z to 16 bits
  localparam logic [Z_WIDTH-1:0] HALF_TURN = 20'h80000;
  localparam logic [Z_WIDTH-1:0] ANGLE_0 = 20'd131072;
  localparam logic [Z_WIDTH-1:0] ROUNDING = 20'd8;

  logic signed [XY_WIDTH-1:0] x [1:8];
  logic signed [XY_WIDTH-1:0] y [1:8];
  logic        [Z_WIDTH-1:0]  z [1:8];
  logic                       valid [1:8];

  logic               fold;
  logic signed [14:0] x_fold;
  logic signed [14:0] y_fold;
  logic               y_up;
  logic signed [15:0] x_rotated;
  logic signed [15:0] y_rotated;
  logic [Z_WIDTH-1:0] z_start;

  // quadrant fold and micro-rotation 0
  assign fold = in_i[13];
  assign x_fold = fold ? -15'(in_i) : 15'(in_i);
  assign y_fold = fold ? -15'(in_q) : 15'(in_q);

  // sign of the folded y straight from the port, ahead of the negation
  assign y_up = fold ? (in_q[13] || in_q == 14'd0) : !in_q[13];

  assign x_rotated = y_up ? 16'(x_fold) + 16'(y_fold) : 16'(x_fold) - 16'(y_fold);
  assign y_rotated = y_up ? 16'(y_fold) - 16'(x_fold) : 16'(y_fold) + 16'(x_fold);

  always_comb begin
    case ({fold, y_up})
      2'b01:   z_start = ROUNDING + ANGLE_0;
      2'b00:   z_start = ROUNDING - ANGLE_0;
      2'b11:   z_start = HALF_TURN + ROUNDING + ANGLE_0;
      default: z_start = HALF_TURN + ROUNDING - ANGLE_0;
    endcase
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[1]     <= '0;
      y[1]     <= '0;
      z[1]     <= '0;
      valid[1] <= 1'b0;
    end else begin
      x[1]     <= XY_WIDTH'(x_rotated) <<< GUARD_BITS;
      y[1]     <= XY_WIDTH'(y_rotated) <<< GUARD_BITS;
      z[1]     <= z_start;
      valid[1] <= in_valid;
    end
  end

  // stages 3 to 9, micro-rotations 1 to 14
  for (genvar stage = 1; stage < 8; stage++) begin : g_stage
    tmrx_cordic_stage #(
      .FIRST    (2 * stage - 1),
      .XY_WIDTH (XY_WIDTH),
      .Z_WIDTH  (Z_WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_x      (x[stage]),
      .in_y      (y[stage]),
      .in_z      (z[stage]),
      .in_valid  (valid[stage]),
      .out_x     (x[stage+1]),
      .out_y     (y[stage+1]),
      .out_z     (z[stage+1]),
      .out_valid (valid[stage+1])
    );
  end

  assign phase_error = z[8][Z_WIDTH-1:Z_WIDTH-16];
  assign magnitude = x[8][GUARD_BITS+15:GUARD_BITS];
  assign out_valid = valid[8];

endmodule
