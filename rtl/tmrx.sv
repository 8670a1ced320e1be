// ============================================================================
// tmrx.sv : PM/FM demodulator top level
// ============================================================================
module tmrx (
  // west, down-converter
  input  logic        clk_wb,
  input  logic        clk_nb,
  input  logic        rst_core_n,
  input  logic [13:0] dc_i,
  input  logic [13:0] dc_q,
  input  logic        dc_valid,
  output logic [31:0] dc_freq,
  output logic        dc_freq_valid,
  output logic        dc_source,

  // east, host
  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic [31:0] frm_data,
  output logic [1:0]  frm_channel,
  output logic        frm_sof,
  output logic        frm_valid,
  input  logic        frm_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // south, scan
  input  logic        clk_scan,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int CONFIG_WIDTH = 102;
  localparam int STATUS_WIDTH = 65;

  logic                    clk_wb_pin;
  logic                    clk_nb_pin;
  logic                    clk_host_pin;
  logic                    clk_core;

  logic                    rst_wb_sync_n;
  logic                    rst_nb_sync_n;
  logic                    rst_core_sync_n;
  logic                    rst_host_sync_n;
  logic                    rst_core_seen_n;
  logic                    rst_host_seen_n;
  logic                    rst_host_apply_n;

  logic                    clock_select_next;
  logic                    clock_switching;
  logic                    clock_active;
  logic                    clock_select_taken;
  logic                    source_guard;

  logic                    bb_select_host;
  logic                    loop_close_host;
  logic [31:0]             freq_base_host;
  logic [15:0]             loop_kp_host;
  logic [15:0]             loop_ki_host;
  logic [15:0]             loop_kii_host;
  logic [3:0]              lock_window_host;
  logic [15:0]             lock_threshold_host;
  logic                    apply_request;
  logic                    apply_pending;
  logic [CONFIG_WIDTH-1:0] config_host;
  logic [CONFIG_WIDTH-1:0] config_core;
  logic                    apply_taken;

  logic                    bb_select;
  logic                    loop_close;
  logic [31:0]             freq_base;
  logic [15:0]             loop_kp;
  logic [15:0]             loop_ki;
  logic [15:0]             loop_kii;
  logic [3:0]              lock_window;
  logic [15:0]             lock_threshold;

  logic                    lock;
  logic [15:0]             level;
  logic [15:0]             phase_error_mean;
  logic [31:0]             freq_word_status;
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_host;

  logic [15:0]             bb_data;
  logic                    bb_valid;
  logic [1:0][15:0]        bb_data_bank;
  logic [1:0]              bb_valid_bank;

  logic [3:0]              cr_req;
  logic                    cr_write;
  logic [7:0]              cr_addr;
  logic [31:0]             cr_wdata;
  logic [3:0]              cr_ack;
  logic [3:0][31:0]        cr_rdata;

  logic [3:0][31:0]        fo_data;
  logic [3:0]              fo_sof;
  logic [3:0]              fo_last;
  logic [3:0]              fo_valid;
  logic [3:0]              fo_ready;
  logic [31:0]             frame_count;

  // ==========================================================================
  // Clock sources
  // ==========================================================================

  // Scan muxes at the pins clock the mux control and its resets from clk_scan
  // in scan_shift.
  tmrx_clock_mux u_scan_mux_wb (
    .clk_0   (clk_wb),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_wb_pin)
  );

  tmrx_clock_mux u_scan_mux_nb (
    .clk_0   (clk_nb),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_nb_pin)
  );

  tmrx_clock_mux u_scan_mux_host (
    .clk_0   (clk_host),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_host_pin)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  tmrx_reset_sync u_reset_wb (
    .clk        (clk_wb_pin),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_wb_sync_n)
  );

  tmrx_reset_sync u_reset_nb (
    .clk        (clk_nb_pin),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_nb_sync_n)
  );

  tmrx_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  tmrx_reset_sync u_reset_host (
    .clk        (clk_host_pin),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_host_sync_n)
  );

  // Each side of a crossing also sees the other side's reset. The host side
  // sees the core reset through two flops on clk_host, so that it falls and
  // rises at clk_host edges and never changes the handshake flops under a
  // load that they decide (status_host, reg_ack and the applied registers).
  // The flops have no reset of their own: the host part of the mux control
  // must not see the host reset (section 4.1 of the Clocking document), and
  // rst_core_n reaches them within two clk_host edges.
  logic core_released_host;

  tmrx_sync u_reset_core_seen (
    .clk   (clk_host_pin),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_released_host)
  );

  assign rst_core_seen_n = core_released_host || scan_mode;

  // The core half of the apply sees the host reset through two flops on
  // clk_core in the core reset, so that apply_taken and the load of
  // config_core change only at clk_core edges. The snapshot's core half
  // and its held data are cleared together by the host reset as it falls.
  logic host_released_core;

  tmrx_sync u_reset_host_apply (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rst_host_n),
    .q     (host_released_core)
  );

  assign rst_host_apply_n = host_released_core || scan_mode;

  tmrx_reset_sync u_reset_host_seen (
    .clk        (clk_core),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_host_seen_n)
  );

  // ==========================================================================
  // Clock mux
  // ==========================================================================

  tmrx_clock_switch u_clock_switch (
    .clk_host        (clk_host_pin),
    .rst_core_seen_n (rst_core_seen_n),
    .select_next     (clock_select_next),
    .switching       (clock_switching),
    .active          (clock_active),
    .select_taken    (clock_select_taken),
    .clk_wb          (clk_wb_pin),
    .rst_wb_n        (rst_wb_sync_n),
    .clk_nb          (clk_nb_pin),
    .rst_nb_n        (rst_nb_sync_n),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core)
  );

  // The west neighbour follows dc_source onto the new source. Until it has,
  // no sample is taken and no frequency word is presented.
  tmrx_source_guard u_source_guard (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .select_taken (clock_select_taken),
    .source       (dc_source),
    .guard        (source_guard)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  tmrx_register_block u_register_block (
    .clk               (clk_host_pin),
    .rst_n             (rst_host_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cr_req            (cr_req),
    .cr_write          (cr_write),
    .cr_addr           (cr_addr),
    .cr_wdata          (cr_wdata),
    .cr_ack            (cr_ack),
    .cr_rdata          (cr_rdata),
    .bb_select         (bb_select_host),
    .loop_close        (loop_close_host),
    .freq_base         (freq_base_host),
    .loop_kp           (loop_kp_host),
    .loop_ki           (loop_ki_host),
    .loop_kii          (loop_kii_host),
    .lock_window       (lock_window_host),
    .lock_threshold    (lock_threshold_host),
    .apply_request     (apply_request),
    .apply_pending     (apply_pending),
    .clock_select_next (clock_select_next),
    .clock_switching   (clock_switching),
    .clock_active      (clock_active),
    .lock              (status_host[64]),
    .level             (status_host[63:48]),
    .phase_error_mean  (status_host[47:32]),
    .freq_word         (status_host[31:0]),
    .frame_count       (frame_count)
  );

  // ==========================================================================
  // Configuration and status crossings
  // ==========================================================================

  assign config_host = {
    bb_select_host,
    loop_close_host,
    freq_base_host,
    loop_kp_host,
    loop_ki_host,
    loop_kii_host,
    lock_window_host,
    lock_threshold_host
  };

  tmrx_config_apply #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_apply (
    .clk_host        (clk_host_pin),
    .rst_host_n      (rst_host_sync_n),
    .rst_core_seen_n (rst_core_seen_n),
    .apply_request   (apply_request),
    .config_host     (config_host),
    .apply_pending   (apply_pending),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .rst_host_seen_n (rst_host_apply_n),
    .config_core     (config_core),
    .apply_taken     (apply_taken)
  );

  assign {
    bb_select,
    loop_close,
    freq_base,
    loop_kp,
    loop_ki,
    loop_kii,
    lock_window,
    lock_threshold
  } = config_core;

  assign status_core = {lock, level, phase_error_mean, freq_word_status};

  tmrx_status_snapshot #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_snapshot (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .rst_host_seen_n (rst_host_seen_n),
    .status_core     (status_core),
    .clk_host        (clk_host_pin),
    .rst_host_n      (rst_host_sync_n),
    .rst_core_seen_n (rst_core_seen_n),
    .status_host     (status_host)
  );

  // ==========================================================================
  // Carrier loop and baseband
  // ==========================================================================

  tmrx_demod u_demod (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .dc_i             (dc_i),
    .dc_q             (dc_q),
    .dc_valid         (dc_valid),
    .dc_freq          (dc_freq),
    .dc_freq_valid    (dc_freq_valid),
    .switch_guard     (source_guard),
    .freq_base        (freq_base),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .loop_kii         (loop_kii),
    .loop_close       (loop_close),
    .bb_select        (bb_select),
    .lock_window      (lock_window),
    .lock_threshold   (lock_threshold),
    .apply_taken      (apply_taken),
    .bb_data          (bb_data),
    .bb_valid         (bb_valid),
    .lock             (lock),
    .level            (level),
    .phase_error_mean (phase_error_mean),
    .freq_word_status (freq_word_status)
  );

  // bank 0 beside channels 0 and 1, bank 1 beside channels 2 and 3
  for (genvar bank = 0; bank < 2; bank++) begin : g_repeater
    tmrx_baseband_repeater u_repeater (
      .clk          (clk_core),
      .rst_n        (rst_core_sync_n),
      .bb_data_in   (bb_data),
      .bb_valid_in  (bb_valid),
      .bb_data_out  (bb_data_bank[bank]),
      .bb_valid_out (bb_valid_bank[bank])
    );
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  tmrx_channel u_channel_0 (
    .clk_core   (clk_core),
    .clk_host   (clk_host_pin),
    .rst_core_n (rst_core_n),
    .rst_host_n (rst_host_n),
    .bb_data    (bb_data_bank[0]),
    .bb_valid   (bb_valid_bank[0]),
    .fo_data    (fo_data[0]),
    .fo_sof     (fo_sof[0]),
    .fo_last    (fo_last[0]),
    .fo_valid   (fo_valid[0]),
    .fo_ready   (fo_ready[0]),
    .cr_req     (cr_req[0]),
    .cr_write   (cr_write),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack[0]),
    .cr_rdata   (cr_rdata[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  tmrx_channel u_channel_1 (
    .clk_core   (clk_core),
    .clk_host   (clk_host_pin),
    .rst_core_n (rst_core_n),
    .rst_host_n (rst_host_n),
    .bb_data    (bb_data_bank[0]),
    .bb_valid   (bb_valid_bank[0]),
    .fo_data    (fo_data[1]),
    .fo_sof     (fo_sof[1]),
    .fo_last    (fo_last[1]),
    .fo_valid   (fo_valid[1]),
    .fo_ready   (fo_ready[1]),
    .cr_req     (cr_req[1]),
    .cr_write   (cr_write),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack[1]),
    .cr_rdata   (cr_rdata[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  tmrx_channel u_channel_2 (
    .clk_core   (clk_core),
    .clk_host   (clk_host_pin),
    .rst_core_n (rst_core_n),
    .rst_host_n (rst_host_n),
    .bb_data    (bb_data_bank[1]),
    .bb_valid   (bb_valid_bank[1]),
    .fo_data    (fo_data[2]),
    .fo_sof     (fo_sof[2]),
    .fo_last    (fo_last[2]),
    .fo_valid   (fo_valid[2]),
    .fo_ready   (fo_ready[2]),
    .cr_req     (cr_req[2]),
    .cr_write   (cr_write),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack[2]),
    .cr_rdata   (cr_rdata[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  tmrx_channel u_channel_3 (
    .clk_core   (clk_core),
    .clk_host   (clk_host_pin),
    .rst_core_n (rst_core_n),
    .rst_host_n (rst_host_n),
    .bb_data    (bb_data_bank[1]),
    .bb_valid   (bb_valid_bank[1]),
    .fo_data    (fo_data[3]),
    .fo_sof     (fo_sof[3]),
    .fo_last    (fo_last[3]),
    .fo_valid   (fo_valid[3]),
    .fo_ready   (fo_ready[3]),
    .cr_req     (cr_req[3]),
    .cr_write   (cr_write),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack[3]),
    .cr_rdata   (cr_rdata[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  tmrx_frame_arbiter u_frame_arbiter (
    .clk         (clk_host_pin),
    .rst_n       (rst_host_sync_n),
    .fo_data     (fo_data),
    .fo_sof      (fo_sof),
    .fo_last     (fo_last),
    .fo_valid    (fo_valid),
    .fo_ready    (fo_ready),
    .frm_data    (frm_data),
    .frm_channel (frm_channel),
    .frm_sof     (frm_sof),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frame_count (frame_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains 0 and 1 are stitched in the top by the flow
  assign scan_out[1:0] = 2'b00;

endmodule
