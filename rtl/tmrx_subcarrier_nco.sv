// ============================================================================
// tmrx_subcarrier_nco.sv : subcarrier phase accumulator and sine lookup
// ============================================================================
module tmrx_subcarrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic [15:0] word_low,
  input  logic [15:0] word_high,
  output logic [13:0] sine,
  output logic [13:0] cosine
);

  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        phase_carry;
  logic [16:0] low_sum;
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [12:0] direct;
  logic [12:0] mirror;
  logic [12:0] sine_magnitude;
  logic [12:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic [13:0] sine_next;
  logic [13:0] cosine_next;

  // quarter-wave lookup
  assign quadrant = phase_high[15:14];
  assign index    = phase_high[13:6];

  tmrx_sine_table u_direct (
    .index (index),
    .value (direct)
  );

  tmrx_sine_table u_mirror (
    .index (~index),
    .value (mirror)
  );

  assign sine_magnitude   = quadrant[0] ? mirror : direct;
  assign cosine_magnitude = quadrant[0] ? direct : mirror;
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];
  assign sine_next        = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_next      = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  // phase accumulator
  // The high half adds the low half's carry one sample later, so that no
  // add in the loop is wider than 16 bits.
  assign low_sum = {1'b0, phase_low} + {1'b0, word_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low   <= '0;
      phase_carry <= 1'b0;
      phase_high  <= '0;
    end else if (restart) begin
      phase_low   <= '0;
      phase_carry <= 1'b0;
      phase_high  <= '0;
    end else if (enable) begin
      phase_low   <= low_sum[15:0];
      phase_carry <= low_sum[16];
      phase_high  <= phase_high + word_high + {15'd0, phase_carry};
    end
  end

  // table output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= '0;
      cosine <= '0;
    end else if (enable) begin
      sine   <= sine_next;
      cosine <= cosine_next;
    end
  end

endmodule
