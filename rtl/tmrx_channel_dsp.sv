// ============================================================================
// tmrx_channel_dsp.sv : channel datapath from baseband to frame bits
// ============================================================================
module tmrx_channel_dsp #(
  parameter int CIC_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bb_data,
  input  logic        bb_valid,
  input  logic [31:0] sc_freq,
  input  logic [7:0]  cic_decimation_m1,
  input  logic [5:0]  cic_shift,
  input  logic [4:0]  costas_kp_shift,
  input  logic [4:0]  costas_ki_shift,
  input  logic [31:0] symbol_freq,
  input  logic [4:0]  bitsync_kp_shift,
  input  logic [4:0]  bitsync_ki_shift,
  input  logic [31:0] sync_word,
  input  logic [31:0] sync_mask,
  input  logic [4:0]  sync_threshold,
  input  logic [9:0]  frame_words,
  input  logic        apply_taken,
  output logic        frame_bit_valid,
  output logic        frame_bit,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_lock,
  output logic        polarity,
  output logic [31:0] sync_count,
  output logic [31:0] costas_freq,
  output logic [31:0] bitsync_freq
);

  logic [15:0] sample;
  logic        sample_valid;
  logic        restart;
  logic [31:0] nco_word;
  logic [13:0] sine;
  logic [13:0] cosine;
  logic [17:0] mix_i;
  logic [17:0] mix_q;
  logic [15:0] decimated_i;
  logic [15:0] decimated_q;
  logic        decimated_valid;
  logic        bit_valid;
  logic        bit_value;

  // input register
  // The registered valid is the sample enable of every register below, and
  // the registered apply restarts them one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
      restart      <= 1'b0;
    end else begin
      sample       <= bb_data;
      sample_valid <= bb_valid;
      restart      <= apply_taken;
    end
  end

  // subcarrier nco
  tmrx_subcarrier_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sample_valid),
    .restart   (restart),
    .word_low  (nco_word[15:0]),
    .word_high (nco_word[31:16]),
    .sine      (sine),
    .cosine    (cosine)
  );

  // mixer
  tmrx_mixer u_mixer (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sample_valid),
    .sample  (sample),
    .sine    (sine),
    .cosine  (cosine),
    .mix_i   (mix_i),
    .mix_q   (mix_q)
  );

  // cic decimator
  tmrx_cic_decimator #(
    .STAGES (CIC_STAGES)
  ) u_cic (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (sample_valid),
    .restart       (restart),
    .decimation_m1 (cic_decimation_m1),
    .shift         (cic_shift),
    .mix_i         (mix_i),
    .mix_q         (mix_q),
    .out_i         (decimated_i),
    .out_q         (decimated_q),
    .out_valid     (decimated_valid)
  );

  // costas loop
  tmrx_costas_loop u_costas (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sample_valid),
    .restart   (restart),
    .sc_freq   (sc_freq),
    .kp_shift  (costas_kp_shift),
    .ki_shift  (costas_ki_shift),
    .in_valid  (decimated_valid),
    .in_i      (decimated_i),
    .in_q      (decimated_q),
    .word      (nco_word),
    .frequency (costas_freq)
  );

  // bit synchronizer
  tmrx_bit_synchronizer u_bitsync (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sample_valid),
    .restart     (restart),
    .symbol_freq (symbol_freq),
    .kp_shift    (bitsync_kp_shift),
    .ki_shift    (bitsync_ki_shift),
    .in_valid    (decimated_valid),
    .in_i        (decimated_i),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .frequency   (bitsync_freq)
  );

  // frame synchronizer
  tmrx_frame_synchronizer u_frame (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (sample_valid),
    .restart         (restart),
    .sync_word       (sync_word),
    .sync_mask       (sync_mask),
    .sync_threshold  (sync_threshold),
    .frame_words     (frame_words),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .frame_bit_valid (frame_bit_valid),
    .frame_bit       (frame_bit),
    .frame_first     (frame_first),
    .frame_last      (frame_last),
    .frame_lock      (frame_lock),
    .polarity        (polarity),
    .sync_count      (sync_count)
  );

endmodule
