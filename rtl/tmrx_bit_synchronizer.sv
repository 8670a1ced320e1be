// ============================================================================
// tmrx_bit_synchronizer.sv : data transition tracking loop, one bit per symbol
// ============================================================================
module tmrx_bit_synchronizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic [31:0] symbol_freq,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  output logic        bit_valid,
  output logic        bit_value,
  output logic [31:0] frequency
);

  logic [31:0] phase;
  logic [31:0] symbol_word;
  logic [31:0] pending_word;
  logic        phase_carry;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [1:0]  history;
  logic        load_high;
  logic        symbol_start;
  logic        symbol_middle;
  logic [15:0] sample_first;
  logic [15:0] sample_second;
  logic [23:0] sample_wide;
  logic        step_phase_high;
  logic        step_sums;
  logic [23:0] inphase_sum;
  logic [23:0] midphase_sum;
  logic [23:0] midphase_held;
  logic        last_bit;
  logic        decision;
  logic [24:0] held_wide;
  logic [24:0] timing_error;
  logic        error_valid;

  // symbol nco
  assign low_sum  = {1'b0, phase[15:0]} + {1'b0, symbol_word[15:0]};
  assign high_sum = {1'b0, phase[31:16]} + {1'b0, symbol_word[31:16]} + {16'd0, phase_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      phase_carry     <= 1'b0;
      symbol_word     <= '0;
      history         <= '0;
      load_high       <= 1'b0;
      symbol_start    <= 1'b0;
      symbol_middle   <= 1'b0;
      sample_first    <= '0;
      sample_second   <= '0;
      step_phase_high <= 1'b0;
      step_sums       <= 1'b0;
    end else if (restart) begin
      phase           <= '0;
      phase_carry     <= 1'b0;
      symbol_word     <= symbol_freq;
      history         <= '0;
      load_high       <= 1'b0;
      symbol_start    <= 1'b0;
      symbol_middle   <= 1'b0;
      sample_first    <= '0;
      sample_second   <= '0;
      step_phase_high <= 1'b0;
      step_sums       <= 1'b0;
    end else if (enable) begin
      step_phase_high <= in_valid;
      step_sums       <= step_phase_high;

      // low half, word load
      // A correction is loaded two samples after the symbol start that made
      // it, after that sample's own phase step.
      if (in_valid) begin
        phase[15:0]  <= low_sum[15:0];
        phase_carry  <= low_sum[16];
        sample_first <= in_i;
        load_high    <= history[1];
        if (history[1]) begin
          symbol_word[15:0] <= pending_word[15:0];
        end
      end

      // high half, start and middle
      if (step_phase_high) begin
        phase[31:16]  <= high_sum[15:0];
        symbol_start  <= high_sum[16];
        symbol_middle <= !high_sum[16] && !phase[31] && high_sum[15];
        history       <= {history[0], high_sum[16]};
        sample_second <= sample_first;
        if (load_high) begin
          symbol_word[31:16] <= pending_word[31:16];
        end
      end
    end
  end

  // sums and decision
  assign sample_wide = {{8{sample_second[15]}}, sample_second};
  assign decision    = !inphase_sum[23];
  assign held_wide   = {midphase_held[23], midphase_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_sum   <= '0;
      midphase_sum  <= '0;
      midphase_held <= '0;
      last_bit      <= 1'b0;
      bit_value     <= 1'b0;
      bit_valid     <= 1'b0;
      timing_error  <= '0;
      error_valid   <= 1'b0;
    end else if (restart) begin
      inphase_sum   <= '0;
      midphase_sum  <= '0;
      midphase_held <= '0;
      last_bit      <= 1'b0;
      bit_value     <= 1'b0;
      bit_valid     <= 1'b0;
      timing_error  <= '0;
      error_valid   <= 1'b0;
    end else if (enable) begin
      bit_valid   <= step_sums && symbol_start;
      error_valid <= step_sums && symbol_start;
      if (step_sums) begin
        if (symbol_start) begin
          inphase_sum <= sample_wide;
          last_bit    <= decision;
          bit_value   <= decision;
          if (decision == last_bit) begin
            timing_error <= '0;
          end else if (last_bit) begin
            timing_error <= -held_wide;
          end else begin
            timing_error <= held_wide;
          end
        end else begin
          inphase_sum <= inphase_sum + sample_wide;
        end
        if (symbol_middle) begin
          midphase_held <= midphase_sum;
          midphase_sum  <= sample_wide;
        end else begin
          midphase_sum <= midphase_sum + sample_wide;
        end
      end
    end
  end

  // loop filter
  tmrx_loop_filter #(
    .ERROR_WIDTH (25)
  ) u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .restart  (restart),
    .base     (symbol_freq),
    .start    (error_valid),
    .error    (timing_error),
    .kp_shift (kp_shift),
    .ki_shift (ki_shift),
    .word     (pending_word),
    .integral (frequency)
  );

endmodule
