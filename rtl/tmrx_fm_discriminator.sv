// ============================================================================
// tmrx_fm_discriminator.sv : phase difference and baseband select
// ============================================================================
module tmrx_fm_discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] phase_error,
  input  logic               phase_valid,
  input  logic               bb_select,
  output logic        [15:0] bb_data,
  output logic               bb_valid
);

  logic [15:0] previous_phase;
  logic [15:0] phase_10;
  logic [15:0] frequency_10;
  logic        valid_10;

  // stage 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_phase <= '0;
      phase_10       <= '0;
      frequency_10   <= '0;
      valid_10       <= 1'b0;
    end else begin
      phase_10     <= phase_error;
      frequency_10 <= phase_error - previous_phase;
      valid_10     <= phase_valid;
      if (phase_valid) begin
        previous_phase <= phase_error;
      end
    end
  end

  // stage 11, baseband at the front end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_data  <= '0;
      bb_valid <= 1'b0;
    end else begin
      bb_valid <= valid_10;
      if (valid_10) begin
        bb_data <= bb_select ? frequency_10 : phase_10;
      end
    end
  end

endmodule
