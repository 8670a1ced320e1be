// ============================================================================
// tmrx_lock_detector.sv : windowed mean level and phase error
// ============================================================================
module tmrx_lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] phase_error,
  input  logic        [15:0] magnitude,
  input  logic               phase_valid,
  input  logic        [3:0]  lock_window,
  input  logic        [15:0] lock_threshold,
  input  logic               apply_taken,
  output logic               lock,
  output logic        [15:0] level,
  output logic        [15:0] phase_error_mean
);

  logic [15:0] magnitude_10;
  logic [15:0] abs_error_10;
  logic        valid_10;
  logic [30:0] level_sum;
  logic [30:0] error_sum;
  logic [30:0] level_accumulator;
  logic [30:0] error_accumulator;
  logic [30:0] level_total;
  logic [30:0] error_total;
  logic [14:0] window_count;
  logic [14:0] window_last;
  logic        window_done;
  logic [15:0] level_shifted;
  logic [15:0] error_shifted;

  // stage 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_10 <= '0;
      abs_error_10 <= '0;
      valid_10     <= 1'b0;
    end else begin
      magnitude_10 <= magnitude;
      abs_error_10 <= phase_error[15] ? -phase_error : phase_error;
      valid_10     <= phase_valid;
    end
  end

  // stage 11, window sums
  tmrx_prefix_add #(.WIDTH(31)) u_level_sum (
    .a        (level_accumulator),
    .b        (31'(magnitude_10)),
    .carry_in (1'b0),
    .sum      (level_sum)
  );

  tmrx_prefix_add #(.WIDTH(31)) u_error_sum (
    .a        (error_accumulator),
    .b        (31'(abs_error_10)),
    .carry_in (1'b0),
    .sum      (error_sum)
  );

  // The window length is decoded a cycle ahead, since its compare steers
  // all 62 accumulator bits. lock_window changes only with apply_taken,
  // which clears the count, and valid_10 is 0 in the first cycle after
  // reset, so the registered copy is never read stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last <= '0;
    end else begin
      window_last <= 15'((16'd1 << lock_window) - 16'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_accumulator <= '0;
      error_accumulator <= '0;
      window_count      <= '0;
      level_total       <= '0;
      error_total       <= '0;
      window_done       <= 1'b0;
    end else begin
      window_done <= 1'b0;
      if (apply_taken) begin
        level_accumulator <= '0;
        error_accumulator <= '0;
        window_count      <= '0;
      end else if (valid_10) begin
        if (window_count == window_last) begin
          level_total       <= level_sum;
          error_total       <= error_sum;
          window_done       <= 1'b1;
          level_accumulator <= '0;
          error_accumulator <= '0;
          window_count      <= '0;
        end else begin
          level_accumulator <= level_sum;
          error_accumulator <= error_sum;
          window_count      <= window_count + 15'd1;
        end
      end
    end
  end

  // stage 12, results. A total waiting at the edge that sees apply_taken
  // belongs to the configuration before the apply and is discarded.
  assign level_shifted = 16'(level_total >> lock_window);
  assign error_shifted = 16'(error_total >> lock_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level            <= '0;
      phase_error_mean <= '0;
      lock             <= 1'b0;
    end else if (window_done && !apply_taken) begin
      level            <= level_shifted;
      phase_error_mean <= error_shifted;
      lock             <= error_shifted < lock_threshold;
    end
  end

endmodule
