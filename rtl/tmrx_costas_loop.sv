// ============================================================================
// tmrx_costas_loop.sv : Costas loop for the BPSK subcarrier
// ============================================================================
module tmrx_costas_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic [31:0] sc_freq,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [31:0] word,
  output logic [31:0] frequency
);

  logic [16:0] error;
  logic        error_valid;
  logic [16:0] q_wide;

  // phase detector
  assign q_wide = {in_q[15], in_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else if (restart) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else if (enable) begin
      error_valid <= in_valid;
      if (in_valid) begin
        error <= in_i[15] ? -q_wide : q_wide;
      end
    end
  end

  // loop filter
  tmrx_loop_filter #(
    .ERROR_WIDTH (17)
  ) u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .restart  (restart),
    .base     (sc_freq),
    .start    (error_valid),
    .error    (error),
    .kp_shift (kp_shift),
    .ki_shift (ki_shift),
    .word     (word),
    .integral (frequency)
  );

endmodule
