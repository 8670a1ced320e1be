// ============================================================================
// tmrx_channel.sv : PSK subcarrier channel partition
// ============================================================================
module tmrx_channel (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  // baseband broadcast
  input  logic [15:0] bb_data,
  input  logic        bb_valid,

  // frames out
  output logic [31:0] fo_data,
  output logic        fo_sof,
  output logic        fo_last,
  output logic        fo_valid,
  input  logic        fo_ready,

  // register access
  input  logic        cr_req,
  input  logic        cr_write,
  input  logic [7:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic        cr_ack,
  output logic [31:0] cr_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // ==========================================================================
  // Resets and clock gate
  // ==========================================================================
  logic core_rst_n;
  logic host_rst_n;
  logic handover_rst_n;
  logic control_enable;
  logic enable_core;
  logic running;
  logic channel_rst_n;
  logic running_host;
  logic channel_seen_n;
  logic clk_channel;

  tmrx_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  tmrx_reset_sync u_host_reset (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_rst_n)
  );

  // the host reset as the core side's half of each handshake sees it
  tmrx_reset_sync u_host_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (handover_rst_n)
  );

  tmrx_sync u_enable_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (control_enable),
    .q     (enable_core)
  );

  // A stopped channel is also held in reset, so that it always starts from
  // its reset state. The reset falls one edge after the gate has closed and
  // rises with the first edge that the open gate passes.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= enable_core;
    end
  end

  assign channel_rst_n = running || scan_mode;

  // The gate also opens while the handover reset is asserted, so that every
  // register behind it sees clock edges in reset. A register whose reset is
  // low from power-up and never falls is otherwise cleared by nothing in
  // simulation, and a stale complete flag reached the buffer ownership.
  tmrx_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (enable_core || !handover_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_channel)
  );

  // the channel reset as the host side's half of each handshake sees it
  tmrx_sync u_running_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (running),
    .q     (running_host)
  );

  assign channel_seen_n = running_host || scan_mode;

  // ==========================================================================
  // Registers, apply and snapshots
  // ==========================================================================
  localparam int CONFIG_WIDTH = 177;
  localparam int STATUS_WIDTH = 162;

  logic                    apply;
  logic                    apply_pending;
  logic                    apply_taken;
  logic [CONFIG_WIDTH-1:0] config_host;
  logic [CONFIG_WIDTH-1:0] config_core;
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_host;

  logic [31:0] host_sc_freq;
  logic [7:0]  host_cic_decimation_m1;
  logic [5:0]  host_cic_shift;
  logic [4:0]  host_costas_kp_shift;
  logic [4:0]  host_costas_ki_shift;
  logic [31:0] host_symbol_freq;
  logic [4:0]  host_bitsync_kp_shift;
  logic [4:0]  host_bitsync_ki_shift;
  logic [31:0] host_sync_word;
  logic [31:0] host_sync_mask;
  logic [4:0]  host_sync_threshold;
  logic [9:0]  host_frame_words;

  logic [31:0] sc_freq;
  logic [7:0]  cic_decimation_m1;
  logic [5:0]  cic_shift;
  logic [4:0]  costas_kp_shift;
  logic [4:0]  costas_ki_shift;
  logic [31:0] symbol_freq;
  logic [4:0]  bitsync_kp_shift;
  logic [4:0]  bitsync_ki_shift;
  logic [31:0] sync_word;
  logic [31:0] sync_mask;
  logic [4:0]  sync_threshold;
  logic [9:0]  frame_words;

  logic        frame_lock;
  logic        polarity;
  logic [31:0] sync_count;
  logic [31:0] costas_freq;
  logic [31:0] bitsync_freq;
  logic [31:0] frames_written;
  logic [31:0] frames_dropped;

  logic        host_frame_lock;
  logic        host_polarity;
  logic [31:0] host_sync_count;
  logic [31:0] host_costas_freq;
  logic [31:0] host_bitsync_freq;
  logic [31:0] host_frames_written;
  logic [31:0] host_frames_dropped;
  logic [31:0] frames_read;
  logic [1:0]  full_host;
  logic [1:0]  busy;

  tmrx_channel_registers u_registers (
    .clk               (clk_host),
    .rst_n             (host_rst_n),
    .cr_req            (cr_req),
    .cr_write          (cr_write),
    .cr_addr           (cr_addr),
    .cr_wdata          (cr_wdata),
    .cr_ack            (cr_ack),
    .cr_rdata          (cr_rdata),
    .control_enable    (control_enable),
    .apply             (apply),
    .apply_pending     (apply_pending),
    .core_ready        (running_host),
    .sc_freq           (host_sc_freq),
    .cic_decimation_m1 (host_cic_decimation_m1),
    .cic_shift         (host_cic_shift),
    .costas_kp_shift   (host_costas_kp_shift),
    .costas_ki_shift   (host_costas_ki_shift),
    .symbol_freq       (host_symbol_freq),
    .bitsync_kp_shift  (host_bitsync_kp_shift),
    .bitsync_ki_shift  (host_bitsync_ki_shift),
    .sync_word         (host_sync_word),
    .sync_mask         (host_sync_mask),
    .sync_threshold    (host_sync_threshold),
    .frame_words       (host_frame_words),
    .frame_lock        (host_frame_lock),
    .polarity          (host_polarity),
    .buffer_full       (full_host),
    .buffer_busy       (busy),
    .frames_written    (host_frames_written),
    .frames_dropped    (host_frames_dropped),
    .sync_count        (host_sync_count),
    .costas_freq       (host_costas_freq),
    .bitsync_freq      (host_bitsync_freq),
    .frames_read       (frames_read)
  );

  // configuration fields in register order
  assign config_host = {host_sc_freq,
                        host_cic_decimation_m1,
                        host_cic_shift,
                        host_costas_kp_shift,
                        host_costas_ki_shift,
                        host_symbol_freq,
                        host_bitsync_kp_shift,
                        host_bitsync_ki_shift,
                        host_sync_word,
                        host_sync_mask,
                        host_sync_threshold,
                        host_frame_words};

  // every field resets to 0 except CIC.DECIMATION_M1, which resets to 3
  tmrx_config_apply #(
    .WIDTH       (CONFIG_WIDTH),
    .RESET_VALUE ({32'd0, 8'd3, 137'd0})
  ) u_apply (
    .clk_host        (clk_host),
    .rst_host_n      (host_rst_n),
    .rst_core_seen_n (channel_seen_n),
    .apply_request   (apply),
    .config_host     (config_host),
    .apply_pending   (apply_pending),
    .clk_core        (clk_channel),
    .rst_core_n      (channel_rst_n),
    .rst_host_seen_n (handover_rst_n),
    .config_core     (config_core),
    .apply_taken     (apply_taken)
  );

  assign {sc_freq,
          cic_decimation_m1,
          cic_shift,
          costas_kp_shift,
          costas_ki_shift,
          symbol_freq,
          bitsync_kp_shift,
          bitsync_ki_shift,
          sync_word,
          sync_mask,
          sync_threshold,
          frame_words} = config_core;

  assign status_core = {frame_lock,
                        polarity,
                        sync_count,
                        costas_freq,
                        bitsync_freq,
                        frames_written,
                        frames_dropped};

  tmrx_status_snapshot #(
    .WIDTH (STATUS_WIDTH)
  ) u_snapshot (
    .clk_core        (clk_channel),
    .rst_core_n      (channel_rst_n),
    .rst_host_seen_n (handover_rst_n),
    .status_core     (status_core),
    .clk_host        (clk_host),
    .rst_host_n      (host_rst_n),
    .rst_core_seen_n (channel_seen_n),
    .status_host     (status_host)
  );

  assign {host_frame_lock,
          host_polarity,
          host_sync_count,
          host_costas_freq,
          host_bitsync_freq,
          host_frames_written,
          host_frames_dropped} = status_host;

  // ==========================================================================
  // Demodulator
  // ==========================================================================
  logic frame_bit_valid;
  logic frame_bit;
  logic frame_first;
  logic frame_last;

  tmrx_channel_dsp u_dsp (
    .clk               (clk_channel),
    .rst_n             (channel_rst_n),
    .bb_data           (bb_data),
    .bb_valid          (bb_valid),
    .sc_freq           (sc_freq),
    .cic_decimation_m1 (cic_decimation_m1),
    .cic_shift         (cic_shift),
    .costas_kp_shift   (costas_kp_shift),
    .costas_ki_shift   (costas_ki_shift),
    .symbol_freq       (symbol_freq),
    .bitsync_kp_shift  (bitsync_kp_shift),
    .bitsync_ki_shift  (bitsync_ki_shift),
    .sync_word         (sync_word),
    .sync_mask         (sync_mask),
    .sync_threshold    (sync_threshold),
    .frame_words       (frame_words),
    .apply_taken       (apply_taken),
    .frame_bit_valid   (frame_bit_valid),
    .frame_bit         (frame_bit),
    .frame_first       (frame_first),
    .frame_last        (frame_last),
    .frame_lock        (frame_lock),
    .polarity          (polarity),
    .sync_count        (sync_count),
    .costas_freq       (costas_freq),
    .bitsync_freq      (bitsync_freq)
  );

  // ==========================================================================
  // Frame buffers
  // ==========================================================================
  logic [1:0]  free;
  logic [1:0]  waiting;
  logic [1:0]  complete;
  logic [8:0]  complete_last_word;
  logic [8:0]  last_word [2];
  logic [1:0]  taken;
  logic [1:0]  read_done;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [9:0]  read_address;
  logic [31:0] read_data;

  tmrx_frame_writer u_writer (
    .clk                (clk_channel),
    .rst_n              (channel_rst_n),
    .frame_bit_valid    (frame_bit_valid),
    .frame_bit          (frame_bit),
    .frame_first        (frame_first),
    .frame_last         (frame_last),
    .free               (free),
    .complete           (complete),
    .complete_last_word (complete_last_word),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .frames_written     (frames_written),
    .frames_dropped     (frames_dropped)
  );

  // The ownership takes a complete frame, and the frame memory's port A
  // writes, only while the writer is out of reset. In a core reset
  // core_rst_n falls first and clears the writer through running, so the
  // load and the write are off before the writer's registers change.
  logic writer_rst_n;

  assign writer_rst_n = channel_rst_n && core_rst_n;

  for (genvar index = 0; index < 2; index++) begin : g_ownership
    tmrx_buffer_ownership u_ownership (
      .clk_core           (clk_channel),
      .rst_core_n         (handover_rst_n),
      .rst_writer_n       (writer_rst_n),
      .complete           (complete[index]),
      .complete_last_word (complete_last_word),
      .other_waiting      (waiting[1-index]),
      .free               (free[index]),
      .waiting            (waiting[index]),
      .last_word          (last_word[index]),
      .clk_host           (clk_host),
      .rst_host_n         (host_rst_n),
      .read_done          (read_done[index]),
      .taken              (taken[index]),
      .full_host          (full_host[index]),
      .busy               (busy[index])
    );
  end

  tmrx_frame_memory u_memory (
    .clk_write     (clk_channel),
    .rst_writer_n  (writer_rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_host),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  tmrx_frame_reader u_reader (
    .clk          (clk_host),
    .rst_n        (host_rst_n),
    .taken        (taken),
    .last_word_0  (last_word[0]),
    .last_word_1  (last_word[1]),
    .read_done    (read_done),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .fo_data      (fo_data),
    .fo_sof       (fo_sof),
    .fo_last      (fo_last),
    .fo_valid     (fo_valid),
    .fo_ready     (fo_ready),
    .frames_read  (frames_read)
  );

  // chains are stitched in the flow
  assign scan_out = 2'b00;

endmodule
