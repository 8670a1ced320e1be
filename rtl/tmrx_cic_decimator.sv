// ============================================================================
// tmrx_cic_decimator.sv : CIC decimator for the I and Q arms
// ============================================================================
module tmrx_cic_decimator #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic [7:0]  decimation_m1,
  input  logic [5:0]  shift,
  input  logic [17:0] mix_i,
  input  logic [17:0] mix_q,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid
);

  localparam int WIDTH  = 18 + 8 * STAGES;
  localparam int TOKENS = STAGES + 4;

  logic [7:0]        count;
  logic [2:0]        filled;
  logic              full;
  logic [7:0]        limit;
  logic [TOKENS-1:0] token;
  logic [1:0]        sign_i;
  logic [1:0]        sign_q;
  logic [WIDTH-1:0]  addend_i;
  logic [WIDTH-1:0]  addend_q;
  logic [WIDTH-1:0]  integral_i [STAGES];
  logic [WIDTH-1:0]  integral_q [STAGES];
  logic [WIDTH-1:0]  comb_i [STAGES];
  logic [WIDTH-1:0]  comb_q [STAGES];

  // decimation count
  // The data registers are not cleared at a restart. Their old contents
  // leave the combs within STAGES + 2 outputs, which are therefore dropped.
  assign limit    = (decimation_m1 < 8'd3) ? 8'd3 : decimation_m1;
  assign token[0] = (count == limit);
  assign full     = (filled == 3'(STAGES + 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count              <= '0;
      filled             <= '0;
      token[TOKENS-1:1]  <= '0;
      out_valid          <= 1'b0;
    end else if (restart) begin
      count              <= '0;
      filled             <= '0;
      token[TOKENS-1:1]  <= '0;
      out_valid          <= 1'b0;
    end else if (enable) begin
      count              <= token[0] ? 8'd0 : count + 8'd1;
      token[TOKENS-1:1]  <= token[TOKENS-2:0];
      out_valid          <= token[TOKENS-1] && full;
      if (token[TOKENS-1] && !full) begin
        filled <= filled + 3'd1;
      end
    end
  end

  // sign extension into the delayed segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_i <= '0;
      sign_q <= '0;
    end else if (enable) begin
      sign_i <= {sign_i[0], mix_i[17]};
      sign_q <= {sign_q[0], mix_q[17]};
    end
  end

  assign addend_i = {{(WIDTH - 40){sign_i[1]}}, {20{sign_i[0]}}, {2{mix_i[17]}}, mix_i};
  assign addend_q = {{(WIDTH - 40){sign_q[1]}}, {20{sign_q[0]}}, {2{mix_q[17]}}, mix_q};

  // integrators
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_integrator
    logic [WIDTH-1:0] previous_i;
    logic [WIDTH-1:0] previous_q;

    if (stage == 0) begin : g_first
      assign previous_i = addend_i;
      assign previous_q = addend_q;
    end else begin : g_next
      assign previous_i = integral_i[stage - 1];
      assign previous_q = integral_q[stage - 1];
    end

    tmrx_cic_integrator #(
      .WIDTH (WIDTH)
    ) u_integrator_i (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (enable),
      .addend  (previous_i),
      .total   (integral_i[stage])
    );

    tmrx_cic_integrator #(
      .WIDTH (WIDTH)
    ) u_integrator_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (enable),
      .addend  (previous_q),
      .total   (integral_q[stage])
    );
  end

  // combs
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_comb
    logic [WIDTH-1:0] previous_i;
    logic [WIDTH-1:0] previous_q;

    if (stage == 0) begin : g_first
      assign previous_i = integral_i[STAGES-1];
      assign previous_q = integral_q[STAGES-1];
    end else begin : g_next
      assign previous_i = comb_i[stage - 1];
      assign previous_q = comb_q[stage - 1];
    end

    tmrx_cic_comb #(
      .WIDTH (WIDTH)
    ) u_comb_i (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (enable),
      .token      (token[stage +: 3]),
      .value      (previous_i),
      .difference (comb_i[stage])
    );

    tmrx_cic_comb #(
      .WIDTH (WIDTH)
    ) u_comb_q (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (enable),
      .token      (token[stage +: 3]),
      .value      (previous_q),
      .difference (comb_q[stage])
    );
  end

  // output shift
  tmrx_cic_output #(
    .WIDTH (WIDTH)
  ) u_output_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .token   (token[STAGES+2 +: 2]),
    .shift   (shift),
    .value   (comb_i[STAGES-1]),
    .result  (out_i)
  );

  tmrx_cic_output #(
    .WIDTH (WIDTH)
  ) u_output_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .token   (token[STAGES+2 +: 2]),
    .shift   (shift),
    .value   (comb_q[STAGES-1]),
    .result  (out_q)
  );

endmodule
