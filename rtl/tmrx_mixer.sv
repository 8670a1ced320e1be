// ============================================================================
// tmrx_mixer.sv : subcarrier mixer for the I and Q arms
// ============================================================================
module tmrx_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] sample,
  input  logic [13:0] sine,
  input  logic [13:0] cosine,
  output logic [17:0] mix_i,
  output logic [17:0] mix_q
);

  logic signed [15:0] held_sample;
  logic signed [19:0] part_0_i;
  logic signed [18:0] part_1_i;
  logic signed [18:0] part_2_i;
  logic signed [19:0] part_3_i;
  logic signed [19:0] part_0_q;
  logic signed [18:0] part_1_q;
  logic signed [18:0] part_2_q;
  logic signed [19:0] part_3_q;
  logic signed [22:0] low_sum_i;
  logic signed [22:0] low_sum_q;
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [22:0] high_i;
  logic signed [22:0] high_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  // partial products
  // The table value is cut into bits 3:0, 6:4 and 9:7 (unsigned) and 13:10
  // (signed), so that no stage holds more than a 16 x 4 multiply or a
  // 23-bit add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
      part_0_i    <= '0;
      part_1_i    <= '0;
      part_2_i    <= '0;
      part_3_i    <= '0;
      part_0_q    <= '0;
      part_1_q    <= '0;
      part_2_q    <= '0;
      part_3_q    <= '0;
    end else if (enable) begin
      held_sample <= sample;
      part_0_i    <= held_sample * signed'({1'b0, sine[3:0]});
      part_1_i    <= held_sample * signed'({1'b0, sine[6:4]});
      part_2_i    <= held_sample * signed'({1'b0, sine[9:7]});
      part_3_i    <= held_sample * signed'(sine[13:10]);
      part_0_q    <= held_sample * signed'({1'b0, cosine[3:0]});
      part_1_q    <= held_sample * signed'({1'b0, cosine[6:4]});
      part_2_q    <= held_sample * signed'({1'b0, cosine[9:7]});
      part_3_q    <= held_sample * signed'(cosine[13:10]);
    end
  end

  // pair sums
  assign low_sum_i = 23'(part_0_i) + (23'(part_1_i) <<< 4);
  assign low_sum_q = 23'(part_0_q) + (23'(part_1_q) <<< 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i  <= '0;
      low_q  <= '0;
      high_i <= '0;
      high_q <= '0;
    end else if (enable) begin
      low_i  <= signed'(low_sum_i[22:7]);
      low_q  <= signed'(low_sum_q[22:7]);
      high_i <= 23'(part_2_i) + (23'(part_3_i) <<< 3);
      high_q <= 23'(part_2_q) + (23'(part_3_q) <<< 3);
    end
  end

  // final sum and scale
  assign sum_i = high_i + 23'(low_i);
  assign sum_q = high_q + 23'(low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else if (enable) begin
      mix_i <= sum_i[21:4];
      mix_q <= sum_q[21:4];
    end
  end

endmodule
