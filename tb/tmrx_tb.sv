// ============================================================================
// tmrx_tb.sv : self-checking testbench of the demodulator block
// ============================================================================
`timescale 1ns / 1ps

module tmrx_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] TOP_ID          = 12'h000;
  localparam logic [11:0] TOP_CONTROL     = 12'h001;
  localparam logic [11:0] TOP_APPLY       = 12'h002;
  localparam logic [11:0] TOP_CLOCK       = 12'h003;
  localparam logic [11:0] TOP_FREQ_BASE   = 12'h004;
  localparam logic [11:0] TOP_LOOP_KP     = 12'h005;
  localparam logic [11:0] TOP_LOOP_KI     = 12'h006;
  localparam logic [11:0] TOP_LOOP_KII    = 12'h007;
  localparam logic [11:0] TOP_LOCK_CONFIG = 12'h009;
  localparam logic [11:0] TOP_STATUS      = 12'h010;
  localparam logic [11:0] TOP_LEVEL       = 12'h011;
  localparam logic [11:0] TOP_PHASE_ERROR = 12'h012;
  localparam logic [11:0] TOP_FREQ_WORD   = 12'h013;
  localparam logic [11:0] TOP_FRAME_COUNT = 12'h018;

  localparam logic [7:0] CH_ID             = 8'h00;
  localparam logic [7:0] CH_CONTROL        = 8'h01;
  localparam logic [7:0] CH_APPLY          = 8'h02;
  localparam logic [7:0] CH_SC_FREQ        = 8'h03;
  localparam logic [7:0] CH_CIC            = 8'h04;
  localparam logic [7:0] CH_COSTAS         = 8'h05;
  localparam logic [7:0] CH_SYMBOL_FREQ    = 8'h06;
  localparam logic [7:0] CH_BITSYNC        = 8'h07;
  localparam logic [7:0] CH_SYNC_WORD      = 8'h08;
  localparam logic [7:0] CH_SYNC_MASK      = 8'h09;
  localparam logic [7:0] CH_FRAME          = 8'h0A;
  localparam logic [7:0] CH_STATUS         = 8'h10;
  localparam logic [7:0] CH_FRAMES_WRITTEN = 8'h11;
  localparam logic [7:0] CH_FRAMES_DROPPED = 8'h12;
  localparam logic [7:0] CH_SYNC_COUNT     = 8'h13;
  localparam logic [7:0] CH_COSTAS_FREQ    = 8'h14;
  localparam logic [7:0] CH_BITSYNC_FREQ   = 8'h15;
  localparam logic [7:0] CH_FRAMES_READ    = 8'h16;

  localparam logic [31:0] TOP_ID_VALUE     = 32'h544D5258;
  localparam logic [31:0] CHANNEL_ID_VALUE = 32'h43480001;

  // ==========================================================================
  // Figures from the specification
  // ==========================================================================

  localparam int  LOOP_LATENCY       = 12;
  localparam real RESET_MINIMUM_NS   = 400.0;
  localparam real NB_PERIOD_NS       = 23.364;
  localparam real PULSE_MINIMUM_NS   = 3.7;
  localparam int  SWITCH_NB_CYCLES   = 6;
  localparam int  RELEASE_CYCLES     = 2;
  localparam int  CORE_RELEASE_EDGES = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_wb = 1'b0;
  logic        clk_nb = 1'b0;
  logic        clk_host = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic [13:0] dc_i = '0;
  logic [13:0] dc_q = '0;
  logic        dc_valid = 1'b0;
  logic [31:0] dc_freq;
  logic        dc_freq_valid;
  logic        dc_source;
  logic [31:0] frm_data;
  logic [1:0]  frm_channel;
  logic        frm_sof;
  logic        frm_valid;
  logic        frm_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  tmrx dut (
    .clk_wb        (clk_wb),
    .clk_nb        (clk_nb),
    .rst_core_n    (rst_core_n),
    .dc_i          (dc_i),
    .dc_q          (dc_q),
    .dc_valid      (dc_valid),
    .dc_freq       (dc_freq),
    .dc_freq_valid (dc_freq_valid),
    .dc_source     (dc_source),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .frm_data      (frm_data),
    .frm_channel   (frm_channel),
    .frm_sof       (frm_sof),
    .frm_valid     (frm_valid),
    .frm_ready     (frm_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_scan      (clk_scan),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Verdict and random numbers
  // ==========================================================================

  string       test_name = "workload";
  int          errors = 0;
  int unsigned random_state = 32'h2545F491;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real wb_period = 7.407;
  real nb_period = NB_PERIOD_NS;
  real host_period = 20.0;
  real scan_period = 40.0;
  real wb_rise = -1.0;
  real nb_rise = -1.0;

  bit  clocks_on = 1'b0;
  real wb_phase;
  real nb_phase;
  real host_phase;
  real scan_phase;

  function automatic real high_time(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    wait (clocks_on);
    #(wb_phase);
    forever begin
      clk_wb = 1'b1;
      #(high_time(wb_period));
      clk_wb = 1'b0;
      #(wb_period - high_time(wb_period));
    end
  end

  initial begin
    wait (clocks_on);
    #(nb_phase);
    forever begin
      clk_nb = 1'b1;
      #(high_time(nb_period));
      clk_nb = 1'b0;
      #(nb_period - high_time(nb_period));
    end
  end

  initial begin
    wait (clocks_on);
    #(host_phase);
    forever begin
      clk_host = 1'b1;
      #(high_time(host_period));
      clk_host = 1'b0;
      #(host_period - high_time(host_period));
    end
  end

  initial begin
    wait (clocks_on);
    #(scan_phase);
    forever begin
      clk_scan = 1'b1;
      #(high_time(scan_period));
      clk_scan = 1'b0;
      #(scan_period - high_time(scan_period));
    end
  end

  always @(posedge clk_wb) wb_rise = $realtime;
  always @(posedge clk_nb) nb_rise = $realtime;

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int SAMPLE_DEPTH = 65536;
  localparam int FRAME_DEPTH  = 16384;
  localparam int STATUS_DEPTH = 32768;

  logic [31:0] info_memory [0:1023];
  logic [31:0] sample_memory [0:SAMPLE_DEPTH-1];
  logic [31:0] word_memory [0:SAMPLE_DEPTH-1];
  logic [31:0] frame_memory [0:FRAME_DEPTH-1];
  logic [35:0] status_memory [0:STATUS_DEPTH-1];
  logic [15:0] table_memory [0:3071];

  string       case_name;
  int          case_cycles;
  int          case_words;
  int          case_writes;
  int          case_channel_base;
  int          case_top_base;
  int          case_extra_base;
  bit          channel_enabled [4];
  int          frame_length [4];
  int          expected_count [4];
  int          expected_offset [4][512];
  int          expected_length [4][512];
  bit          status_allowed [longint];

  function automatic logic [31:0] info(int index);
    return info_memory[index];
  endfunction

  function automatic logic [31:0] channel_expect(int channel, int field);
    return info_memory[case_channel_base + 8 * channel + field];
  endfunction

  task automatic load_case(string name);
    int position;
    int total;
    int header;
    int channel;
    int length;
    case_name = name;
    foreach (info_memory[index]) info_memory[index] = '0;
    $readmemh($sformatf("tests/cases/%s_info.hex", name), info_memory);
    if (info_memory[0] != 32'h544D0001) begin
      fail($sformatf("case %s: info file missing or not a case file", name));
      return;
    end
    case_cycles = info_memory[1];
    case_words = info_memory[2];
    case_writes = info_memory[3];
    case_channel_base = 4 + 2 * case_writes;
    case_top_base = case_channel_base + 32;
    case_extra_base = case_top_base + 6;
    for (int k = 0; k < 4; k++) begin
      channel_enabled[k] = channel_expect(k, 0) != 0;
      frame_length[k] = channel_expect(k, 1);
      expected_count[k] = 0;
    end

    if (name == "switch") begin
      $readmemh($sformatf("tests/cases/%s_words.hex", name), word_memory);
      return;
    end
    if (name == "longframe") begin
      $readmemh("tests/cases/longframe_tables.hex", table_memory);
    end else begin
      $readmemh($sformatf("tests/cases/%s_samples.hex", name), sample_memory);
      $readmemh($sformatf("tests/cases/%s_words.hex", name), word_memory);
    end

    // expected frames by channel
    $readmemh($sformatf("tests/cases/%s_frames.hex", name), frame_memory);
    total = frame_memory[0];
    position = 1;
    for (int frame = 0; frame < total; frame++) begin
      header = frame_memory[position];
      channel = (header >> 16) & 3;
      length = header & 16'hFFFF;
      if (expected_count[channel] < 512) begin
        expected_offset[channel][expected_count[channel]] = position + 1;
        expected_length[channel][expected_count[channel]] = length;
        expected_count[channel]++;
      end
      position += length + 1;
    end
    for (int k = 0; k < 4; k++) begin
      if (channel_enabled[k] && expected_count[k] != channel_expect(k, 2)) begin
        fail($sformatf("case %s: channel %0d frame file disagrees with the info file", name, k));
      end
    end
  endtask

  task automatic load_status_sets(string name);
    int count;
    $readmemh($sformatf("tests/cases/%s_status.hex", name), status_memory);
    count = int'(status_memory[0]);
    if (count <= 0 || count >= STATUS_DEPTH) begin
      fail($sformatf("case %s: status file missing", name));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      status_allowed[longint'(status_memory[index])] = 1'b1;
    end
  endtask

  function automatic bit status_known(int tag, logic [31:0] value);
    return status_allowed.exists((longint'(tag) << 32) | longint'(value));
  endfunction

  // ==========================================================================
  // Host side: register access
  // ==========================================================================

  bit  checking = 1'b0;
  bit  trace = 1'b0;
  int  host_release = 1000;
  real host_fall = -1.0;
  int  normal_latency = 0;

  always @(negedge clk_host) host_fall = $realtime;

  // Wait for a falling clk_host edge and note it, so that host_align does not
  // depend on the order in which processes wake at that edge.
  task automatic host_fall_wait();
    @(negedge clk_host);
    host_fall = $realtime;
  endtask

  task automatic host_align();
    if ($realtime != host_fall || clk_host) begin
      host_fall_wait();
    end
  endtask

  // Drive a request now; the caller stands at a falling clk_host edge.
  task automatic reg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (write && address == TOP_CLOCK) select_requested(data[0]);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // Wait for reg_ack, take the read data and stand at the falling edge after
  // the completion edge. reg_req stays high until the caller moves on.
  task automatic reg_finish(output logic [31:0] data, output int latency, input int limit);
    latency = 0;
    data = '0;
    forever begin
      host_fall_wait();
      latency++;
      if (reg_ack) begin
        break;
      end
      if (latency >= limit) begin
        fail($sformatf("no reg_ack within %0d clk_host cycles for %s of 0x%03h",
                       limit, reg_write ? "a write" : "a read", reg_addr));
        reg_req = 1'b0;
        return;
      end
    end
    data = reg_rdata;
    host_fall_wait();
  endtask

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = random32();
    reg_wdata = random32();
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int latency,
                            input bit keep = 1'b0, input int limit = 400);
    host_align();
    reg_start(write, address, data);
    reg_finish(read_data, latency, limit);
    if (trace) note($sformatf("%s 0x%03h data 0x%08h latency %0d%s", write ? "write" : "read", address,
                              write ? data : read_data, latency, keep ? " kept" : ""));
    if (!keep) begin
      reg_idle();
      if (random_below(4) == 0) begin
        repeat (1 + random_below(3)) host_fall_wait();
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    reg_access(1'b1, address, data, unused, latency);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    int latency;
    reg_access(1'b0, address, 32'h0, data, latency);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  function automatic logic [11:0] channel_address(int channel, logic [7:0] offset);
    return 12'h400 + 12'(channel) * 12'h100 + 12'(offset);
  endfunction

  // ==========================================================================
  // Host side: protocol checks, frame collector
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STOP   = 3;

  int          ready_mode = READY_HIGH;
  int          ready_low_percent = 20;
  int          ready_stall_left = 0;
  int          stop_word = 0;
  int          stop_min_length = 0;
  bit          stop_at_last = 1'b0;
  bit          stopped = 1'b0;
  int          stopped_channel = 0;
  bit          ready_once = 1'b0;

  bit          in_frame = 1'b0;
  int          current_channel = 0;
  int          current_count = 0;
  int          current_length = 0;
  logic [31:0] current_words [512];
  bit          pending_valid = 1'b0;
  logic [31:0] pending_data;
  logic [1:0]  pending_channel;
  logic        pending_sof;
  bit          previous_ack = 1'b0;

  int          frames_total = 0;
  int          epoch_total = 0;
  int          epoch_received [4];
  int          epoch_skipped [4];
  int          frames_received [4];
  int          next_expected [4];
  int          frames_skipped [4];
  bit          restart_pending [4];
  bit          skip_allowed = 1'b0;
  bit          frames_forbidden = 1'b0;
  bit          frames_unchecked = 1'b0;
  int          last_sender = 3;
  int          round_robin_left = 0;
  int          round_robin_skip = 0;
  int          round_robin_waiting [4];
  real         last_word_time = 0.0;
  int          frame_fail_count = 0;

  // presented word's position in its frame, for the stop conditions
  function automatic int presented_index();
    if (in_frame) begin
      return current_count;
    end
    return 0;
  endfunction

  function automatic int presented_length();
    if (in_frame) begin
      return current_length;
    end
    return frame_length[frm_channel];
  endfunction

  always @(negedge clk_host) begin
    bit ready;
    ready = 1'b1;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RANDOM: begin
        if (ready_stall_left > 0) begin
          ready_stall_left--;
          ready = 1'b0;
        end else if (random_below(1000) < 4) begin
          ready_stall_left = 10 + random_below(120);
          ready = 1'b0;
        end else begin
          ready = random_below(100) >= ready_low_percent;
        end
      end
      READY_STOP: begin
        if (frm_valid && rst_host_n) begin
          if (stop_at_last) begin
            if (presented_length() >= 2 && presented_index() == presented_length() - 1) begin
              ready = 1'b0;
            end
          end else if (presented_index() == stop_word && presented_length() > stop_word &&
                       presented_length() >= stop_min_length) begin
            ready = 1'b0;
          end
          if (!ready) begin
            stopped = 1'b1;
            stopped_channel = in_frame ? current_channel : int'(frm_channel);
            ready_mode = READY_LOW;
          end
        end
      end
      default: ready = 1'b1;
    endcase
    if (ready_once) begin
      ready = 1'b1;
      ready_once = 1'b0;
    end
    frm_ready = ready;
  end

  function automatic bit frame_matches(int channel, int index);
    if (index >= expected_count[channel]) begin
      return 1'b0;
    end
    if (expected_length[channel][index] != current_length) begin
      return 1'b0;
    end
    for (int k = 0; k < current_length; k++) begin
      if (frame_memory[expected_offset[channel][index] + k] !== current_words[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void frame_done();
    int channel;
    channel = current_channel;
    frames_total++;
    frames_received[channel]++;
    if (frames_forbidden) begin
      fail($sformatf("channel %0d delivered a frame that a host reset should have discarded", channel));
    end
    if (frames_unchecked) begin
      return;
    end
    if (frame_matches(channel, next_expected[channel])) begin
      next_expected[channel]++;
      restart_pending[channel] = 1'b0;
      return;
    end
    if (skip_allowed || restart_pending[channel]) begin
      for (int index = restart_pending[channel] ? 0 : next_expected[channel]; index < expected_count[channel]; index++) begin
        if (frame_matches(channel, index)) begin
          if (!restart_pending[channel]) begin
            frames_skipped[channel] += index - next_expected[channel];
          end
          restart_pending[channel] = 1'b0;
          next_expected[channel] = index + 1;
          return;
        end
      end
    end
    frame_fail_count++;
    if (frame_fail_count <= 8) begin
      int first_bad;
      first_bad = -1;
      if (next_expected[channel] < expected_count[channel]) begin
        for (int k = 0; k < current_length && k < expected_length[channel][next_expected[channel]]; k++) begin
          if (first_bad < 0 && frame_memory[expected_offset[channel][next_expected[channel]] + k] !== current_words[k]) begin
            first_bad = k;
          end
        end
      end
      fail($sformatf("channel %0d frame of %0d words (first 0x%08h) matches no expected frame; expected frame %0d of %0d, first differing word %0d",
                     channel, current_length, current_words[0], next_expected[channel], expected_count[channel], first_bad));
    end else begin
      errors++;
    end
  endfunction

  function automatic void take_word();
    if (!in_frame || frm_sof) begin
      if (in_frame && frm_sof) begin
        fail($sformatf("frm_sof inside a frame of channel %0d at word %0d of %0d",
                       current_channel, current_count, current_length));
      end
      if (!frm_sof) begin
        fail($sformatf("word 0x%08h of channel %0d outside a frame without frm_sof", frm_data, frm_channel));
        return;
      end
      in_frame = 1'b1;
      current_channel = frm_channel;
      if (trace) note($sformatf("frame start, channel %0d, round robin checks left %0d", frm_channel, round_robin_left));
      current_count = 0;
      current_length = frame_length[frm_channel];
      if (current_length <= 0 || current_length > 512) begin
        current_length = 512;
      end
      if (round_robin_skip > 0) begin
        round_robin_skip--;
      end else if (round_robin_left > 0) begin
        int expected;
        bit in_range;
        expected = -1;
        for (int step = 1; step <= 4 && expected < 0; step++) begin
          if (round_robin_waiting[(last_sender + step) % 4] > 0) expected = (last_sender + step) % 4;
        end
        in_range = 1'b0;
        for (int step = 1; step <= 4; step++) begin
          if ((last_sender + step) % 4 == current_channel) in_range = 1'b1;
          if ((last_sender + step) % 4 == expected) break;
        end
        if (expected >= 0 && !in_range) begin
          fail($sformatf("round robin: channel %0d followed channel %0d while channel %0d had a frame waiting",
                         current_channel, last_sender, expected));
        end
        round_robin_left--;
      end
      if (round_robin_waiting[current_channel] > 0) round_robin_waiting[current_channel]--;
      last_sender = current_channel;
    end else if (frm_channel != current_channel) begin
      fail($sformatf("frm_channel changed from %0d to %0d inside a frame", current_channel, frm_channel));
    end
    current_words[current_count] = frm_data;
    current_count++;
    last_word_time = $realtime;
    if (current_count == current_length) begin
      frame_done();
      in_frame = 1'b0;
    end
  endfunction

  // Outputs are sampled at the rising edge, before the design updates them,
  // so each check sees the values of the cycle that the edge ends.
  always @(posedge clk_host) begin
    if (checking) begin
      if (!rst_host_n) begin
        host_release = 0;
        in_frame = 1'b0;
        pending_valid = 1'b0;
        if (frm_valid) fail("frm_valid high while rst_host_n is low");
        if (reg_ack) fail("reg_ack high while rst_host_n is low");
      end else begin
        if (host_release < 1000) host_release++;
        if (host_release <= RELEASE_CYCLES + 1) begin
          if (frm_valid) fail("frm_valid high before the host reset release completed");
          if (reg_ack) fail("reg_ack high before the host reset release completed");
        end

        // register protocol
        if (reg_ack && !reg_req) fail("reg_ack without reg_req");
        if (reg_ack && previous_ack) fail("reg_ack high for two cycles");
        if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));

        // frame port
        if (pending_valid) begin
          if (!frm_valid) fail("frm_valid fell without a transfer");
          else if (frm_data !== pending_data || frm_sof !== pending_sof || frm_channel !== pending_channel) begin
            fail("frm_ word changed before it was transferred");
          end
        end
        pending_valid = frm_valid && !frm_ready;
        pending_data = frm_data;
        pending_sof = frm_sof;
        pending_channel = frm_channel;
        if (frm_valid && frm_ready) begin
          take_word();
        end
      end
      previous_ack = reg_ack && rst_host_n;
    end
  end

  // ==========================================================================
  // Core side: samples and frequency words
  // ==========================================================================

  localparam int STIM_IDLE     = 0;
  localparam int STIM_PLAY     = 1;
  localparam int STIM_LONG     = 2;
  localparam int STIM_RANDOM   = 3;
  localparam int STIM_CONSTANT = 4;

  localparam int WORDS_MODEL     = 0;
  localparam int WORDS_BASE      = 1;
  localparam int WORDS_TO_ZERO   = 2;
  localparam int WORDS_FREE      = 3;
  localparam int WORDS_STEPS     = 4;

  // what a captured sample must give
  localparam int CAPTURE_TAKEN   = 0;
  localparam int CAPTURE_RELEASE = 1;
  localparam int CAPTURE_GUARD   = 2;
  localparam int CAPTURE_UNSURE  = 3;
  localparam int CAPTURE_FIRST   = 4;

  typedef struct {
    longint at;
    int     kind;
    int     index;
  } capture_t;

  bit          core_known = 1'b0;
  bit          core_source = 1'b0;
  longint      core_edges = 0;
  int          release_edges = 1000;
  bit          probe_enable = 1'b0;
  bit          probe_first = 1'b0;
  int          stim_mode = STIM_IDLE;
  int          play_index = 0;
  int          play_end = 0;
  int          word_mode = WORDS_FREE;
  int          word_index = 0;
  logic [31:0] word_base = '0;
  bit          zero_seen = 1'b0;
  logic [31:0] last_word = '0;
  capture_t    captures [$];
  bit          driven_valid = 1'b0;
  bit          driven_taken = 1'b1;
  bit          driven_first = 1'b0;
  logic [13:0] constant_i = '0;
  logic [13:0] constant_q = '0;
  int          constant_gaps = 0;
  int          word_fail_count = 0;
  int          words_matched = 0;
  longint      first_capture = -1;
  longint      last_capture = -1;
  int          latency_seen = -1;
  bit          seen_words [logic [31:0]];
  logic [31:0] step_words [8];
  int          step_count = 0;
  int          step_position = 0;

  // long-frame generator
  logic [31:0] long_phase;
  logic [63:0] long_position;
  int          long_left = 0;
  int          long_payload_words = 0;

  function automatic bit long_bit(int index);
    int lead;
    int payload_bits;
    logic [31:0] sync_word;
    lead = info(case_extra_base + 2);
    sync_word = info(case_extra_base + 4);
    payload_bits = 32 * long_payload_words;
    if (index < lead) return index[0];
    index -= lead;
    if (index < 32) return sync_word[31 - index];
    index -= 32;
    if (index < payload_bits) begin
      logic [31:0] word;
      word = frame_memory[expected_offset[0][0] + (index >> 5)];
      return word[31 - (index & 31)];
    end
    return index[0];
  endfunction

  function automatic void long_sample(output logic [13:0] i, output logic [13:0] q);
    logic [15:0] subcarrier;
    logic [15:0] theta;
    int          index;
    subcarrier = table_memory[long_phase[31:22]];
    theta = long_bit(int'(long_position[63:32])) ? -subcarrier : subcarrier;
    index = int'(theta[15:6]);
    i = table_memory[1024 + index][13:0];
    q = table_memory[2048 + index][13:0];
    long_phase += info(case_extra_base + 0);
    long_position += 64'(info(case_extra_base + 1));
  endfunction

  function automatic void check_word(logic [31:0] word);
    seen_words[word] = 1'b1;
    case (word_mode)
      WORDS_MODEL: begin
        if (word_index >= case_words) begin
          fail("more frequency words than the case holds");
        end else if (word !== word_memory[word_index]) begin
          word_fail_count++;
          if (word_fail_count <= 8) begin
            fail($sformatf("dc_freq word %0d is 0x%08h, the model gives 0x%08h", word_index, word, word_memory[word_index]));
          end else begin
            errors++;
          end
        end else begin
          words_matched++;
        end
        word_index++;
      end
      WORDS_BASE: begin
        if (word !== word_base) begin
          word_fail_count++;
          if (word_fail_count <= 8) fail($sformatf("dc_freq is 0x%08h with the loop open, FREQ_BASE is 0x%08h", word, word_base));
          else errors++;
        end else begin
          words_matched++;
        end
      end
      WORDS_STEPS: begin
        if (word === step_words[step_position]) begin
          words_matched++;
        end else if (step_position + 1 < step_count && word === step_words[step_position + 1]) begin
          step_position++;
        end else begin
          word_fail_count++;
          if (word_fail_count <= 8) fail($sformatf("dc_freq is 0x%08h with the loop open, expected FREQ_BASE 0x%08h or next 0x%08h",
                                                   word, step_words[step_position], step_words[step_position + 1]));
          else errors++;
        end
      end
      WORDS_TO_ZERO: begin
        if (!zero_seen && word_index < case_words && word === word_memory[word_index]) begin
          word_index++;
        end else if (word == 0) begin
          zero_seen = 1'b1;
        end else begin
          word_fail_count++;
          if (word_fail_count <= 8) fail($sformatf("dc_freq is 0x%08h, neither the model's next word nor the reset configuration's 0", word));
          else errors++;
        end
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // West neighbour following dc_source
  // --------------------------------------------------------------------------

  // From a change of dc_source the block takes no sample for 32 clk_core
  // edges. Counted in edges of the new source after the change, the guard
  // ends after edge g + 31 - n, where g is the number of new-source edges
  // before the switch's first new pulse and n (0 or 1, Clocking document,
  // section 2.5) the old pulses after the change. A sample at edges 1 to 30
  // is therefore never taken, and one after the first pulse that a switch
  // within its limit allows, plus 32, always is.
  localparam int GUARD_EDGES      = 32;
  localparam int GUARD_SURE_EDGES = GUARD_EDGES - 2;
  localparam int GUARD_WORD_EDGES = GUARD_SURE_EDGES + 1 + LOOP_LATENCY;

  bit          following = 1'b0;
  int          follow_count = 0;
  int          follow_taken = 0;
  int          resume_at = 1;
  bit          keep_valid = 1'b0;
  bit          change_on_new = 1'b0;
  real         change_time = -1.0;
  real         follow_edge_time [0:255];
  int          change_edges = 1000;
  int          resync_left = -1;
  real         guard_first_latest = -1.0;
  int          guard_first_index = -1;
  longint      last_edge = 0;
  real         last_edge_time = -1.0;

  int          source_changes = 0;
  int          source_allowed = 0;
  bit          source_at_settle = 1'b0;
  bit [1:0]    source_targets = 2'b01;
  bit          select_written = 1'b0;

  int          follow_switches = 0;
  int          follow_kept = 0;
  int          follow_resolved = 0;
  int          follow_earliest = 1000;
  int          follow_latest = 0;
  int          resume_earliest = 1000;
  int          resume_latest = 0;
  int          words_skipped = 0;

  // run_switch's record of the changes within one burst of select writes
  bit          switch_monitor = 1'b0;
  real         burst_change_time [$];
  int          burst_change_value [$];
  real         burst_change_first [$];

  function automatic void select_requested(bit value);
    if (value != select_written) source_allowed++;
    select_written = value;
    source_targets[value] = 1'b1;
  endfunction

  always @(negedge rst_host_n) begin
    if (core_known) select_requested(1'b0);
  end

  // The mux stops in a core reset and comes back on clk_wb, so the neighbour
  // goes back to clk_wb too, and the switch to CLOCK.SELECT follows.
  always @(negedge rst_core_n) begin
    if (core_known) begin
      core_source = 1'b0;
      following = 1'b0;
      resync_left = -1;
      change_edges = 1000;
      source_changes = 0;
      source_allowed = 1;
      source_at_settle = 1'b0;
      source_targets[select_written] = 1'b1;
    end
  end

  function automatic void source_changed();
    bit old_edge;
    bit new_edge;
    int suppressed;
    int unsure;
    real new_period;
    if (!rst_core_n) begin
      if (dc_source !== 1'b0) fail("dc_source rose while rst_core_n is low");
      return;
    end
    if (dc_source === core_source) begin
      fail($sformatf("dc_source changed to %0d, the source that the neighbour already runs on", dc_source));
      return;
    end
    old_edge = core_source ? ($realtime == nb_rise && clk_nb) : ($realtime == wb_rise && clk_wb);
    new_edge = dc_source ? ($realtime == nb_rise && clk_nb) : ($realtime == wb_rise && clk_wb);
    if (!old_edge && !new_edge) fail("dc_source changed at no rising edge of clk_wb or clk_nb");
    if (!source_targets[dc_source]) fail($sformatf("dc_source changed to %0d, a source that no select asked for", dc_source));
    source_changes++;
    follow_switches++;
    if (trace) note($sformatf("dc_source changes to %0d at an edge of the %s source", dc_source, old_edge ? "old" : "new"));

    // The sample at the change edge falls in the guard. Words still due
    // from earlier samples fall in it too, but their samples were taken, so
    // the model's sequence moves past them. A change on the new source's
    // first pulse leaves open how many old edges were clk_core edges, and
    // the first word after the guard then fixes the count.
    if (old_edge && captures.size() > 0 && captures[$].at == core_edges && last_edge_time == $realtime) begin
      void'(captures.pop_back());
    end
    suppressed = 0;
    unsure = 0;
    foreach (captures[k]) begin
      if (captures[k].kind == CAPTURE_TAKEN) suppressed++;
      if (captures[k].kind == CAPTURE_UNSURE) unsure++;
    end
    captures.delete();
    if (old_edge) begin
      if (word_mode == WORDS_MODEL) word_index += suppressed;
      words_skipped += suppressed;
      resync_left = (unsure > 0) ? unsure : -1;
    end else begin
      resync_left = suppressed + unsure;
    end

    // the neighbour moves, idle or with a distinctive sample, and resumes
    // at a random edge within the guard
    core_source = dc_source;
    following = 1'b1;
    follow_count = 0;
    change_edges = 0;
    change_time = $realtime;
    change_on_new = new_edge && !old_edge;
    follow_edge_time[0] = $realtime;
    new_period = dc_source ? nb_period : wb_period;
    follow_taken = int'($floor(SWITCH_NB_CYCLES * NB_PERIOD_NS / new_period)) + 1 + GUARD_EDGES;
    resume_at = 1 + random_below(GUARD_SURE_EDGES + 1);
    keep_valid = random_below(2) == 0;
    if (keep_valid) follow_kept++;
    if (resume_at < resume_earliest) resume_earliest = resume_at;
    if (resume_at > resume_latest) resume_latest = resume_at;
    if (switch_monitor) begin
      burst_change_time.push_back($realtime);
      burst_change_value.push_back(int'(dc_source));
      burst_change_first.push_back(-1.0);
    end
  endfunction

  always @(dc_source) begin
    if (core_known && checking) source_changed();
  end

  // The first sample taken after a change ends the guard. With at most one
  // old pulse after the change, the switch's first new pulse is then at new
  // edge index - 31 or index - 30, and the later one is kept as its bound.
  function automatic void guard_resolve(int index);
    follow_resolved++;
    if (index < follow_earliest) follow_earliest = index;
    if (index > follow_latest) follow_latest = index;
    guard_first_index = index;
    if (change_on_new) guard_first_latest = change_time;
    else if (index - (GUARD_SURE_EDGES) >= 1) guard_first_latest = follow_edge_time[index - GUARD_SURE_EDGES];
    else guard_first_latest = change_time;
    if (switch_monitor && burst_change_time.size() > 0 && burst_change_time[$] == change_time) begin
      burst_change_first[$] = guard_first_latest;
    end
    foreach (captures[k]) begin
      if (captures[k].kind == CAPTURE_UNSURE) captures[k].kind = CAPTURE_TAKEN;
    end
    following = 1'b0;
  endfunction

  // the first word after a change whose earlier samples are not all known
  function automatic void resync_word(logic [31:0] word);
    if (word_mode == WORDS_MODEL) begin
      for (int k = 0; k <= resync_left; k++) begin
        if (word_index + k < case_words && word_memory[word_index + k] === word) begin
          if (trace || k > 0) note($sformatf("first word after the guard is model word %0d, %0d words on from the last seen", word_index + k, k));
          word_index += k;
          words_skipped += k;
          break;
        end
      end
    end
    resync_left = -1;
  endfunction

  // the settled mux, against dc_source and the changes since the last settle
  function automatic void source_settled(bit active);
    if (dc_source !== active) begin
      fail($sformatf("dc_source is %0d while CLOCK.ACTIVE reads %0d", dc_source, active));
    end
    if (source_changes > source_allowed || (source_changes % 2) != int'(active != source_at_settle)) begin
      fail($sformatf("dc_source changed %0d times on the way from clk_%s to clk_%s, with %0d switches asked for",
                     source_changes, source_at_settle ? "nb" : "wb", active ? "nb" : "wb", source_allowed));
    end
    source_changes = 0;
    source_allowed = 0;
    source_at_settle = active;
    source_targets = '0;
    source_targets[active] = 1'b1;
  endfunction

  function automatic void core_edge();
    core_edges++;
    last_edge_time = $realtime;
    if (change_edges < 1000) change_edges++;
    if (following) begin
      follow_count++;
      if (follow_count < 256) follow_edge_time[follow_count] = $realtime;
      if (follow_count > follow_taken) following = 1'b0;
    end
    if (!rst_core_n) begin
      release_edges = 0;
      if (checking && (dc_freq_valid || dc_freq != 0)) fail("dc_freq or dc_freq_valid not 0 while rst_core_n is low");
      if (checking && dc_source !== 1'b0) fail("dc_source not 0 while rst_core_n is low");
      captures.delete();
      last_word = '0;
      return;
    end
    if (release_edges < 1000) release_edges++;
    if (!checking) return;

    // the sample on the pins before this edge is captured at it
    if (driven_valid) begin
      capture_t entry;
      entry.at = core_edges;
      entry.index = following ? follow_count : 0;
      entry.kind = driven_first ? CAPTURE_FIRST : driven_taken ? CAPTURE_TAKEN : CAPTURE_RELEASE;
      if (following && driven_taken) begin
        entry.kind = (follow_count <= GUARD_SURE_EDGES) ? CAPTURE_GUARD : CAPTURE_UNSURE;
      end
      captures.push_back(entry);
      if (driven_taken && !driven_first) begin
        if (first_capture < 0) first_capture = core_edges;
        last_capture = core_edges;
      end
    end

    // the outputs seen now were launched at the previous edge
    while (captures.size() > 0 && core_edges - captures[0].at > LOOP_LATENCY) begin
      if (captures[0].kind == CAPTURE_TAKEN) begin
        fail($sformatf("the sample captured at edge %0d gave no word %0d edges later", captures[0].at, LOOP_LATENCY));
      end
      if (captures[0].kind == CAPTURE_FIRST) begin
        fail($sformatf("the sample at edge %0d after the core reset ended gave no word", CORE_RELEASE_EDGES + 1));
      end
      void'(captures.pop_front());
    end
    if (dc_freq_valid) begin
      bit first_word;
      first_word = 1'b0;
      if (change_edges < GUARD_WORD_EDGES) begin
        fail($sformatf("dc_freq_valid %0d edges of the new source after dc_source changed, within the guard", change_edges));
      end
      if (captures.size() == 0 || core_edges - captures[0].at != LOOP_LATENCY) begin
        if (word_mode != WORDS_FREE) begin
          fail($sformatf("dc_freq_valid without a sample captured %0d edges earlier", LOOP_LATENCY));
        end
      end else begin
        capture_t entry;
        entry = captures.pop_front();
        if (entry.kind == CAPTURE_RELEASE) begin
          fail("a sample on dc_ during the core reset release produced a frequency word");
        end
        if (entry.kind == CAPTURE_GUARD) begin
          fail($sformatf("a sample presented %0d edges after dc_source changed, within the guard, produced a word", entry.index));
        end
        if (entry.kind == CAPTURE_UNSURE) guard_resolve(entry.index);
        first_word = entry.kind == CAPTURE_FIRST;
        if (latency_seen < 0 && !first_word) latency_seen = int'(core_edges - entry.at);
      end

      // the word of the release probe belongs to no case
      if (!first_word) begin
        if (resync_left >= 0) resync_word(dc_freq);
        check_word(dc_freq);
      end
      last_word = dc_freq;
    end else if (dc_freq !== last_word) begin
      fail($sformatf("dc_freq changed from 0x%08h to 0x%08h without dc_freq_valid", last_word, dc_freq));
      last_word = dc_freq;
    end
  endfunction

  // Streams whose samples follow the model's closed loop wait until the
  // guard has surely ended, since a sample in it would be lost.
  function automatic bit stream_exact();
    return stim_mode == STIM_PLAY || stim_mode == STIM_LONG;
  endfunction

  function automatic void core_drive();
    logic [31:0] sample;
    logic [13:0] i;
    logic [13:0] q;
    int          index;
    driven_valid = 1'b0;
    driven_taken = 1'b1;
    driven_first = 1'b0;
    i = 14'(random32());
    q = 14'(random32());
    index = follow_count + 1;
    if (!rst_core_n) begin
      driven_valid = 1'b0;
    end else if (probe_enable && release_edges < CORE_RELEASE_EDGES) begin
      driven_valid = 1'b1;
      driven_taken = 1'b0;
    end else if (probe_first && release_edges == CORE_RELEASE_EDGES) begin
      // phase 0, which leaves the discriminator's last phase as reset
      driven_valid = 1'b1;
      driven_first = 1'b1;
      i = 14'h1000;
      q = 14'h0000;
    end else if (following && (index < resume_at || (stream_exact() && stim_mode != STIM_IDLE))) begin
      // distinctive sample, which the block must ignore
      driven_valid = keep_valid && index <= GUARD_SURE_EDGES;
      i = 14'h2000;
      q = 14'h1FFF;
    end else begin
      case (stim_mode)
        STIM_PLAY: begin
          if (play_index < play_end) begin
            sample = sample_memory[play_index];
            play_index++;
            driven_valid = sample[28];
            q = sample[27:14];
            i = sample[13:0];
          end
        end
        STIM_RANDOM: begin
          driven_valid = following || random_below(4) != 0;
          driven_taken = 1'b1;
        end
        STIM_CONSTANT: begin
          driven_valid = following || random_below(100) >= constant_gaps;
          i = constant_i;
          q = constant_q;
        end
        STIM_LONG: begin
          if (long_left > 0) begin
            long_sample(i, q);
            long_left--;
            driven_valid = 1'b1;
          end
        end
        default: ;
      endcase
    end
    dc_i = i;
    dc_q = q;
    dc_valid = driven_valid;
  endfunction

  always @(posedge clk_wb) if (core_known && !core_source) core_edge();
  always @(posedge clk_nb) if (core_known && core_source) core_edge();
  always @(negedge clk_wb) if (core_known && !core_source) core_drive();
  always @(negedge clk_nb) if (core_known && core_source) core_drive();

  task automatic core_cycles(int count);
    repeat (count) begin
      if (core_source) @(negedge clk_nb);
      else @(negedge clk_wb);
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((captures.size() > 0 || dc_valid) && guard < 10000) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(2);
  endtask

  task automatic start_playback(int first, int last, bit from_start);
    if (from_start) begin
      word_index = 0;
      for (int k = 0; k < 4; k++) restart_pending[k] = 1'b1;
    end
    play_index = first;
    play_end = last;
    word_mode = WORDS_MODEL;
    stim_mode = STIM_PLAY;
  endtask

  task automatic wait_playback(real limit_ns = 2.0e6);
    real start;
    start = $realtime;
    while (play_index < play_end && $realtime - start < limit_ns) begin
      core_cycles(64);
    end
    if (play_index < play_end) fail("playback did not finish");
    stim_mode = STIM_IDLE;
  endtask

  // ==========================================================================
  // Clock-switch monitor
  // ==========================================================================

  int  switch_index = 0;
  real switch_last_event = -1.0;
  int  switch_source = -1;
  int  switch_locked = -1;
  real switch_first_new = -1.0;
  int  switch_target = -1;
  real switch_min_gap = 1.0e9;
  int  switch_events = 0;

  // A change of dc_freq marks a clk_core edge. Within the guard no word
  // leaves, and the change of dc_source is then the one edge seen.
  function automatic void switch_edge(bit from_source);
    int source;
    source = -1;
    if ($realtime == wb_rise && clk_wb) source = 0;
    if ($realtime == nb_rise && clk_nb) source = (source == 0) ? 2 : 1;
    if (source < 0) begin
      fail($sformatf("%s changed at %0.3f ns, at no rising edge of clk_wb or clk_nb", from_source ? "dc_source" : "dc_freq", $realtime));
    end
    if (switch_last_event >= 0.0 && $realtime != switch_last_event) begin
      if ($realtime - switch_last_event < switch_min_gap) switch_min_gap = $realtime - switch_last_event;
      if ($realtime - switch_last_event < 2.0 * PULSE_MINIMUM_NS) begin
        fail($sformatf("clk_core edges %0.3f ns apart (at %0.3f and %0.3f ns)",
                       $realtime - switch_last_event, switch_last_event, $realtime));
      end
    end
    if (switch_locked >= 0 && source != 2 && source != switch_locked) begin
      fail($sformatf("clk_core edge from clk_%s while the mux settled on clk_%s",
                     source == 0 ? "wb" : "nb", switch_locked == 0 ? "wb" : "nb"));
    end
    if (!from_source && source != 2 && source != int'(dc_source)) begin
      fail($sformatf("clk_core edge from clk_%s while dc_source shows clk_%s",
                     source == 0 ? "wb" : "nb", dc_source ? "nb" : "wb"));
    end
    if (!from_source && switch_target >= 0 && switch_first_new < 0.0 && (source == switch_target || source == 2)) begin
      switch_first_new = $realtime;
    end
    switch_last_event = $realtime;
    switch_events++;
    if (!from_source) switch_index++;
  endfunction

  always @(dc_freq) begin
    if (switch_monitor && rst_core_n) switch_edge(1'b0);
  end

  always @(dc_source) begin
    if (switch_monitor && rst_core_n) switch_edge(1'b1);
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // counters restart with each reset that clears them
  function automatic void mark_epoch();
    epoch_total = frames_total;
    for (int k = 0; k < 4; k++) begin
      epoch_received[k] = frames_received[k];
      epoch_skipped[k] = frames_skipped[k];
    end
  endfunction

  task automatic reset_collector_counts();
    for (int k = 0; k < 4; k++) begin
      frames_received[k] = 0;
      next_expected[k] = 0;
      frames_skipped[k] = 0;
      restart_pending[k] = 1'b0;
    end
    frames_total = 0;
    mark_epoch();
  endtask

  // both resets at the start, from whatever state the design powered up in
  task automatic power_on_reset();
    real wait_ns;
    wait_ns = 30.0 + random_below(200);
    #(wait_ns);
    rst_core_n = 1'b0;
    #(1.0 + random_below(9000) / 1000.0);
    rst_host_n = 1'b0;
    checking = 1'b1;
    core_known = 1'b1;
    core_source = 1'b0;
    following = 1'b0;
    select_written = 1'b0;
    source_targets = 2'b01;
    source_changes = 0;
    source_allowed = 0;
    source_at_settle = 1'b0;
    #(RESET_MINIMUM_NS + random_below(100));
    rst_core_n = 1'b1;
    #(random_below(30000) / 1000.0);
    rst_host_n = 1'b1;
    repeat (4) host_fall_wait();
  endtask

  task automatic switch_clock(int select);
    logic [31:0] data;
    int polls;
    stim_mode = STIM_IDLE;
    wait_drained();
    reg_write_word(TOP_CLOCK, 32'(select));
    polls = 0;
    do begin
      reg_read_word(TOP_CLOCK, data);
      polls++;
    end while ((data[8] || data[9] != select[0]) && polls < 100);
    if (polls >= 100) fail($sformatf("clock switch to %0d did not complete: CLOCK reads 0x%08h", select, data));
    if (data[0] != select[0]) fail($sformatf("CLOCK.SELECT reads %0d after writing %0d", data[0], select));
    source_settled(data[9]);
    core_cycles(4);
  endtask

  task automatic wait_applied(bit top, bit [3:0] channels, input string what);
    logic [31:0] data;
    int polls;
    if (top) begin
      polls = 0;
      do begin
        reg_read_word(TOP_APPLY, data);
        polls++;
      end while (data[0] && polls < 200);
      if (data[0]) fail($sformatf("%s: top APPLY_PENDING stays set", what));
    end
    for (int k = 0; k < 4; k++) begin
      if (channels[k]) begin
        polls = 0;
        do begin
          reg_read_word(channel_address(k, CH_APPLY), data);
          polls++;
        end while (data[0] && polls < 200);
        if (data[0]) fail($sformatf("%s: channel %0d APPLY_PENDING stays set", what, k));
      end
    end
  endtask

  function automatic bit [3:0] enabled_mask();
    bit [3:0] mask;
    for (int k = 0; k < 4; k++) mask[k] = channel_enabled[k];
    return mask;
  endfunction

  task automatic program_case();
    for (int index = 0; index < case_writes; index++) begin
      reg_write_word(12'(info(4 + 2 * index)), info(5 + 2 * index));
    end
    wait_applied(1'b1, enabled_mask(), "programming");
  endtask

  task automatic check_ids();
    reg_expect(TOP_ID, TOP_ID_VALUE, "top ID");
    for (int k = 0; k < 4; k++) begin
      reg_expect(channel_address(k, CH_ID), CHANNEL_ID_VALUE, $sformatf("channel %0d ID", k));
    end
  endtask

  // final registers against the models, once the samples have stopped
  task automatic check_final(bit counters, bit [3:0] channels);
    logic [31:0] data;
    int top;
    top = case_top_base;
    #(2000.0);
    reg_expect(TOP_LEVEL, info(top + 0), "final LEVEL");
    reg_expect(TOP_PHASE_ERROR, info(top + 1), "final PHASE_ERROR");
    reg_read_word(TOP_STATUS, data);
    if (data[0] != info(top + 2)) fail($sformatf("final STATUS.LOCK is %0d, the model gives %0d", data[0], info(top + 2)));
    reg_expect(TOP_FREQ_WORD, info(top + 3), "final FREQ_WORD");
    if (counters) reg_expect(TOP_FRAME_COUNT, 32'(frames_total - epoch_total), "FRAME_COUNT against frames on frm_");
    for (int k = 0; k < 4; k++) begin
      if (channels[k]) begin
        reg_read_word(channel_address(k, CH_STATUS), data);
        if (data[0] != channel_expect(k, 6)) fail($sformatf("channel %0d final FRAME_LOCK %0d, model %0d", k, data[0], channel_expect(k, 6)));
        if (data[1] != channel_expect(k, 7)) fail($sformatf("channel %0d final POLARITY %0d, model %0d", k, data[1], channel_expect(k, 7)));
        if (data[5:4] != 0 || data[9:8] != 0) fail($sformatf("channel %0d buffers not free at the end: STATUS 0x%08h", k, data));
        reg_expect(channel_address(k, CH_COSTAS_FREQ), channel_expect(k, 4), $sformatf("channel %0d final COSTAS_FREQ", k));
        reg_expect(channel_address(k, CH_BITSYNC_FREQ), channel_expect(k, 5), $sformatf("channel %0d final BITSYNC_FREQ", k));
        if (counters) begin
          reg_expect(channel_address(k, CH_SYNC_COUNT), channel_expect(k, 3), $sformatf("channel %0d SYNC_COUNT", k));
          reg_expect(channel_address(k, CH_FRAMES_WRITTEN), 32'(frames_received[k] - epoch_received[k]), $sformatf("channel %0d FRAMES_WRITTEN", k));
          reg_expect(channel_address(k, CH_FRAMES_READ), 32'(frames_received[k] - epoch_received[k]), $sformatf("channel %0d FRAMES_READ", k));
          reg_expect(channel_address(k, CH_FRAMES_DROPPED), 32'(frames_skipped[k] - epoch_skipped[k]), $sformatf("channel %0d FRAMES_DROPPED", k));
        end
      end
    end
  endtask

  task automatic wait_frames(bit [3:0] channels, real limit_ns);
    real start;
    bit done;
    start = $realtime;
    do begin
      done = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (channels[k] && next_expected[k] < expected_count[k]) done = 1'b0;
      end
      if (!done) #(200.0);
    end while (!done && $realtime - start < limit_ns);
    for (int k = 0; k < 4; k++) begin
      if (channels[k] && next_expected[k] < expected_count[k]) begin
        fail($sformatf("channel %0d delivered %0d of %0d expected frames (%0d skipped)",
                       k, next_expected[k] - frames_skipped[k], expected_count[k], frames_skipped[k]));
      end
    end
  endtask

  task automatic check_all_words();
    if (word_mode == WORDS_MODEL && word_index != case_words) begin
      fail($sformatf("%0d frequency words seen, the case holds %0d", word_index, case_words));
    end
  endtask

  // --------------------------------------------------------------------------
  // One case from reset to its final registers
  // --------------------------------------------------------------------------

  task automatic run_case(string name, bit figures);
    load_case(name);
    load_status_sets_if(name);
    power_on_reset();
    check_ids();
    if (info(case_top_base + 4) != 0) switch_clock(1);
    program_case();
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    reset_collector_counts();
    start_playback(0, case_cycles, 1'b1);
    wait_playback();
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(enabled_mask(), 200000.0);
    check_final(1'b1, enabled_mask());
    if (figures) begin
      real ratio;
      ratio = (last_capture >= first_capture && first_capture >= 0)
              ? real'(words_matched) / real'(last_capture - first_capture + 1) : 0.0;
      $display("FIGURE samples_per_cycle %0.4f", ratio);
      $display("FIGURE loop_latency_cycles %0d", latency_seen);
      $display("FIGURE cycles %0d", last_capture - first_capture + 1);
      if (latency_seen != LOOP_LATENCY) fail($sformatf("loop latency %0d cycles, specified %0d", latency_seen, LOOP_LATENCY));
    end
  endtask

  task automatic load_status_sets_if(string name);
    if (name == "workload") load_status_sets(name);
  endtask

  // --------------------------------------------------------------------------
  // 16,384-bit frame
  // --------------------------------------------------------------------------

  task automatic run_longframe();
    int driven;
    real start;
    load_case("longframe");
    power_on_reset();
    program_case();
    reset_collector_counts();
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    word_mode = WORDS_BASE;
    word_base = info(case_top_base + 5);

    // A one-word frame first takes buffer 0, so that the long frame goes to
    // buffer 1. Until the first frame ends the datapath sees the same bits, so
    // that frame is the first payload word.
    long_payload_words = expected_length[0][0];
    expected_offset[0][1] = expected_offset[0][0];
    expected_length[0][1] = expected_length[0][0];
    expected_offset[0][2] = expected_offset[0][0];
    expected_length[0][2] = expected_length[0][0];
    expected_length[0][0] = 1;
    expected_count[0] = 3;
    frame_length[0] = 1;
    reg_write_word(channel_address(0, CH_FRAME), 32'h00030001);
    reg_write_word(channel_address(0, CH_APPLY), 32'h1);
    wait_applied(1'b0, 4'b0001, "one-word frame");
    long_phase = '0;
    long_position = '0;
    long_left = int'(info(case_extra_base + 3));
    driven = long_left;
    stim_mode = STIM_LONG;
    start = $realtime;
    while (frames_received[0] == 0 && long_left > 0) core_cycles(64);
    stim_mode = STIM_IDLE;
    driven -= long_left;
    wait_drained();
    if (frames_received[0] != 1) fail("the one-word frame did not arrive");

    // The 16,384-bit frame twice, each from a fresh apply of both levels,
    // which also restarts the lock detector's windows. The first goes to
    // buffer 1 and the second to buffer 0, so that all four SRAMs are read.
    for (int pass = 0; pass < 2; pass++) begin
      frame_length[0] = 512;
      reg_write_word(channel_address(0, CH_FRAME), info(5 + 2 * (case_writes - 2)));
      reg_write_word(channel_address(0, CH_APPLY), 32'h1);
      reg_write_word(TOP_APPLY, 32'h1);
      wait_applied(1'b1, 4'b0001, "16,384-bit frame");
      long_phase = '0;
      long_position = '0;
      long_left = int'(info(case_extra_base + 3));
      stim_mode = STIM_LONG;
      while (long_left > 0) core_cycles(256);
      stim_mode = STIM_IDLE;
      wait_drained();
      if (pass == 0) driven += case_words;
    end
    if (words_matched != case_words + driven) begin
      fail($sformatf("%0d words equal to FREQ_BASE, %0d expected", words_matched, case_words + driven));
    end
    ready_mode = READY_HIGH;
    wait_frames(4'b0001, 100000.0);

    // the first two frames' sync words are counted too, since an apply keeps SYNC_COUNT
    info_memory[case_channel_base + 3] = info(case_channel_base + 3) + 2;
    check_final(1'b1, 4'b0001);
  endtask

  // --------------------------------------------------------------------------
  // Clock switching under traffic
  // --------------------------------------------------------------------------

  // Latest first pulse of the new source for the first change to a source
  // in this burst: the first sample taken after its guard, or the next
  // change, which the interlock holds back until the switch has completed.
  function automatic real burst_first_new(int value, output int index);
    real latest;
    index = -1;
    latest = -1.0;
    for (int k = 0; k < burst_change_time.size(); k++) begin
      if (burst_change_value[k] == value) begin
        index = k;
        latest = burst_change_first[k];
        if (k + 1 < burst_change_time.size() && (latest < 0.0 || burst_change_time[k + 1] < latest)) begin
          latest = burst_change_time[k + 1];
        end
        break;
      end
    end
    return latest;
  endfunction

  task automatic select_bursts(int bursts, int gaps);
    logic [31:0] data;
    int latency;
    int select;
    int writes;
    int polls;
    real completion;
    real first_write;
    real longest_switch;
    longest_switch = 0.0;

    // constant sample, so that every clk_core edge shows a new word
    constant_i = info(case_extra_base)[13:0];
    constant_q = info(case_extra_base)[27:14];
    constant_gaps = gaps;
    word_mode = WORDS_MODEL;
    word_index = 0;
    stim_mode = STIM_CONSTANT;
    switch_monitor = 1'b1;
    switch_locked = 0;
    select = 0;
    #(500.0);

    for (int burst = 0; burst < bursts; burst++) begin
      int final_select;
      int changes;
      int index;
      real latest;
      writes = (burst % 3 == 2) ? 2 + random_below(2) : 1;
      final_select = select;
      changes = 0;
      first_write = -1.0;
      switch_locked = -1;
      burst_change_time.delete();
      burst_change_value.delete();
      burst_change_first.delete();
      for (int w = 0; w < writes; w++) begin
        int value;
        value = (w == writes - 1 && writes > 1 && random_below(2) == 0) ? final_select : 1 - final_select;
        if (value != final_select) changes++;
        final_select = value;
        host_align();
        reg_start(1'b1, TOP_CLOCK, 32'(value));
        reg_finish(data, latency, 100);
        // the switch starts at the edge at which reg_ack rises
        completion = $realtime - 1.5 * host_period;
        if (first_write < 0.0) first_write = completion;
        if (latency > normal_latency + 1) begin
          fail($sformatf("CLOCK write during a switch took %0d cycles, a plain write %0d", latency, normal_latency));
        end
        if (w < writes - 1) begin
          int gap;
          gap = random_below(4);
          if (gap == 0) continue;
          reg_idle();
          repeat (gap - 1) host_fall_wait();
        end
      end
      reg_idle();
      switch_target = final_select;
      switch_first_new = -1.0;

      // register view while the switch settles
      polls = 0;
      do begin
        reg_read_word(TOP_CLOCK, data);
        if (data[0] != final_select[0]) fail($sformatf("CLOCK.SELECT reads %0d, last written %0d", data[0], final_select));
        polls++;
      end while ((data[8] || data[9] != final_select[0]) && polls < 100);
      if (polls >= 100) fail($sformatf("switch to clk_%s never completed", final_select ? "nb" : "wb"));
      #(40.0);
      source_settled(data[9]);

      // each switch changes dc_source once, and the last guard must end
      if (writes == 1 && burst_change_time.size() != 1) begin
        fail($sformatf("dc_source changed %0d times in one switch", burst_change_time.size()));
      end
      if (burst_change_time.size() < 1 || burst_change_time.size() > changes) begin
        fail($sformatf("dc_source changed %0d times for %0d select changes", burst_change_time.size(), changes));
      end
      polls = 0;
      while (burst_change_time.size() > 0 && burst_change_first[$] < 0.0 && polls < 200) begin
        #(20.0);
        polls++;
      end

      // A write that meets a switch is taken at most three source and three
      // clk_host cycles after that switch's first new pulse.
      if (burst_change_time.size() > 0) begin
        real bound;
        bound = (writes > 1) ? (2.0 * SWITCH_NB_CYCLES + 3.0) * NB_PERIOD_NS + 3.0 * host_period
                             : SWITCH_NB_CYCLES * NB_PERIOD_NS;
        latest = burst_first_new(final_select, index);
        if (switch_first_new >= 0.0 && (latest < 0.0 || switch_first_new < latest)) latest = switch_first_new;
        if (final_select != select || index >= 0) begin
          if (latest < 0.0) begin
            fail($sformatf("no clk_core edge from clk_%s after the switch", final_select ? "nb" : "wb"));
          end else if (latest - first_write > bound) begin
            fail($sformatf("switch to clk_%s took up to %0.1f ns after the first select write, limit %0.1f ns",
                           final_select ? "nb" : "wb", latest - first_write, bound));
          end
          if (writes == 1 && latest - first_write > longest_switch) longest_switch = latest - first_write;
        end
      end
      switch_locked = final_select;
      select = final_select;
      #(300.0 + random_below(1200));
    end
    stim_mode = STIM_IDLE;
    wait_drained();
    switch_monitor = 1'b0;
    note($sformatf("%0d words through %0d bursts of select writes, closest clk_core edges %0.3f ns, longest single switch at most %0.1f ns",
                   switch_index, bursts, switch_min_gap, longest_switch));
    note($sformatf("%0d changes of dc_source, neighbour back at edge %0d to %0d of the guard, %0d times with dc_valid high in it, first sample taken at new-source edge %0d to %0d, %0d words due in a guard",
                   follow_switches, resume_earliest, resume_latest, follow_kept, follow_earliest, follow_latest, words_skipped));
  endtask

  task automatic run_switch();
    logic [31:0] data;
    load_case("switch");
    power_on_reset();
    program_case();

    // a plain write, for the latency that a select write must not exceed
    reg_access(1'b1, TOP_FREQ_BASE, info(case_top_base + 5), data, normal_latency);
    select_bursts(26, 0);
    if (switch_events < 1000) fail("too few clk_core edges seen in the switch run");
  endtask

  // The neighbour follows dc_source back and forth under traffic with gaps
  // in dc_valid, and resumes at random edges of the guard.
  task automatic run_west_follow();
    logic [31:0] data;
    load_case("switch");
    power_on_reset();
    program_case();
    reg_access(1'b1, TOP_FREQ_BASE, info(case_top_base + 5), data, normal_latency);
    select_bursts(30, 20);
    if (follow_resolved < 20) fail($sformatf("only %0d guards ended with a sample taken", follow_resolved));
    if (follow_kept < 5 || follow_kept == follow_switches) fail("the neighbour kept dc_valid high in too few or in all guards");
    if (words_matched < 1000) fail($sformatf("only %0d words matched the model", words_matched));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int  host_first_latency = 0;
  bit  first_valid_armed = 1'b0;
  longint first_valid_edge = -1;
  longint playback_start_edge = 0;

  always @(posedge clk_host) begin
    if (first_valid_armed && frm_valid && rst_host_n) begin
      first_valid_edge = core_edges;
      first_valid_armed = 1'b0;
    end
  end

  function automatic logic [31:0] reset_value(logic [11:0] address);
    if (address == TOP_ID) return TOP_ID_VALUE;
    if (address >= 12'h400 && address[7:0] == CH_ID) return CHANNEL_ID_VALUE;
    if (address >= 12'h400 && address[7:0] == CH_CIC) return 32'h3;
    return 32'h0;
  endfunction

  // every configuration register of the case, against what was written
  task automatic check_programmed(string what);
    for (int index = 0; index < case_writes; index++) begin
      logic [11:0] address;
      address = 12'(info(4 + 2 * index));
      if (address != TOP_APPLY && !(address >= 12'h400 && address[7:0] == CH_APPLY)) begin
        reg_expect(address, info(5 + 2 * index), what);
      end
    end
  endtask

  task automatic check_reset_values(string what);
    for (int index = 0; index < case_writes; index++) begin
      logic [11:0] address;
      address = 12'(info(4 + 2 * index));
      if (address != TOP_APPLY && !(address >= 12'h400 && address[7:0] == CH_APPLY)) begin
        reg_expect(address, reset_value(address), what);
      end
    end
    reg_expect(TOP_ID, TOP_ID_VALUE, what);
    reg_expect(channel_address(2, CH_ID), CHANNEL_ID_VALUE, what);
  endtask

  task automatic program_subset(bit [3:0] channels);
    for (int index = 0; index < case_writes; index++) begin
      logic [11:0] address;
      address = 12'(info(4 + 2 * index));
      if (address < 12'h400 || channels[(address - 12'h400) >> 8]) begin
        reg_write_word(address, info(5 + 2 * index));
      end
    end
    wait_applied(1'b1, channels & enabled_mask(), "programming");
  endtask

  // The release keeps 50 ps from the rising clk_wb edges, so that the bench
  // and the synchronizers count the same edges after it.
  task automatic clear_of_wb_edge();
    while ($realtime - wb_rise < 0.05 || wb_rise + wb_period - $realtime < 0.05) #(0.1);
  endtask

  // A core reset of the stated minimum length. clk_core comes back at the
  // fourth clk_wb edge after it ends and its domain leaves reset at the fifth,
  // so samples up to that edge must not be taken.
  task automatic core_reset_pulse(real length_ns, bit probe);
    stim_mode = STIM_IDLE;
    #(random_below(7000) / 1000.0 + 0.013);
    probe_enable = probe;
    rst_core_n = 1'b0;
    #(length_ns);
    clear_of_wb_edge();
    rst_core_n = 1'b1;
  endtask

  // a host reset of the stated minimum length, with a read of the ID register
  // waiting on reg_ in the first cycle after it ends
  task automatic host_reset_pulse(real length_ns);
    logic [31:0] data;
    int latency;
    host_align();
    reg_idle();
    #(random_below(19000) / 1000.0 + 0.017);
    frames_forbidden = 1'b1;
    rst_host_n = 1'b0;
    #(length_ns - 10.0);
    reg_start(1'b0, TOP_ID, 32'h0);
    #(10.0);
    rst_host_n = 1'b1;
    reg_finish(data, latency, 50);
    reg_idle();
    host_first_latency = latency;
    if (data !== TOP_ID_VALUE) fail($sformatf("read in the first cycle after the host reset gave 0x%08h", data));
  endtask

  // Both resets together, released together. The configuration is then the
  // reset one with the loop open, so the sample after the fifth clk_wb edge
  // is sent as well and must give a word.
  task automatic both_reset_pulse(real length_ns);
    logic [31:0] data;
    int latency;
    stim_mode = STIM_IDLE;
    reg_idle();
    frames_forbidden = 1'b1;
    probe_enable = 1'b1;
    probe_first = 1'b1;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    mark_epoch();
    #(length_ns - 10.0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = channel_address(random_below(4), CH_ID);
    #(10.0);
    clear_of_wb_edge();
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    if ($realtime != host_fall) begin
      host_fall_wait();
    end
    reg_finish(data, latency, 50);
    reg_idle();
    if (data !== CHANNEL_ID_VALUE) fail($sformatf("read in the first cycle after both resets gave 0x%08h", data));
  endtask

  task automatic settle_clock(int select);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read_word(TOP_CLOCK, data);
      polls++;
    end while ((data[8] || data[9] != select[0]) && polls < 100);
    if (data[0] != select[0] || data[9] != select[0] || data[8]) begin
      fail($sformatf("clock mux does not settle on clk_%s: CLOCK reads 0x%08h", select ? "nb" : "wb", data));
    end
    source_settled(data[9]);
  endtask

  // continue the case where it stopped, for a design that was not reset since
  task automatic resume_playback();
    wait_drained();
    if (play_index >= case_cycles - 1000) begin
      fail("the case ran out of samples");
    end
    start_playback(play_index, case_cycles, 1'b0);
  endtask

  task automatic restart_playback();
    wait_drained();
    start_playback(0, case_cycles, 1'b1);
    playback_start_edge = core_edges;
  endtask

  // stall the frame port at one phase of a readout
  localparam int PHASE_FIRST      = 0;
  localparam int PHASE_MIDDLE     = 1;
  localparam int PHASE_LAST       = 2;
  localparam int PHASE_BOTH_FULL  = 3;
  localparam int PHASE_AFTER_LAST = 4;
  localparam int PHASE_LONG       = 5;

  task automatic stall_at(int phase, int delay, output bit reached);
    real start;
    stopped = 1'b0;
    stop_at_last = (phase == PHASE_LAST || phase == PHASE_AFTER_LAST);
    stop_word = (phase == PHASE_MIDDLE || phase == PHASE_LONG) ? 1 : 0;
    // a frame of six words or more fills the channel's own output and skid
    // registers behind the arbiter's
    stop_min_length = (phase == PHASE_LONG) ? 6 : 0;
    ready_mode = READY_STOP;
    start = $realtime;
    while (!stopped && $realtime - start < 200000.0) core_cycles(16);
    reached = stopped;
    if (!stopped) begin
      fail($sformatf("readout phase %0d not reached", phase));
      ready_mode = READY_RANDOM;
      return;
    end
    if (phase == PHASE_AFTER_LAST) begin
      host_fall_wait();
      ready_once = 1'b1;
      host_fall_wait();
      repeat (delay) host_fall_wait();
    end
    if (phase == PHASE_BOTH_FULL) begin
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        core_cycles(500);
        reg_read_word(channel_address(0, CH_STATUS), data);
        polls++;
      end while ((data[5:4] | data[9:8]) != 2'b11 && polls < 40);
      if ((data[5:4] | data[9:8]) != 2'b11) fail($sformatf("channel 0 never held both buffers: STATUS 0x%08h", data));
    end
  endtask

  function automatic int count_ones(logic [1:0] bits);
    return int'(bits[0]) + int'(bits[1]);
  endfunction

  task automatic waiting_frames(output int count);
    logic [31:0] data;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (channel_enabled[k]) begin
        reg_read_word(channel_address(k, CH_STATUS), data);
        count += count_ones(data[5:4] | data[9:8]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic core_reset_and_resume(string what);
    logic [31:0] data;
    int latency;
    note(what);
    core_reset_pulse(RESET_MINIMUM_NS, 1'b1);
    host_align();
    reg_access(1'b0, TOP_CONTROL, 32'h0, data, latency);
    if (data !== info(5)) fail($sformatf("%s: CONTROL reads 0x%08h right after the core reset", what, data));
    if (!core_source) core_cycles(LOOP_LATENCY + 4);
    probe_enable = 1'b0;
    wait_applied(1'b1, enabled_mask(), what);
    settle_clock(core_source);
  endtask

  task automatic run_reset_core();
    int waiting;
    int delivered_before;
    bit reached;
    load_case("workload");
    power_on_reset();
    program_case();
    reset_collector_counts();
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // mid-traffic, after an odd and an even number of applies
    for (int round = 0; round < 4; round++) begin
      repeat (1 + round % 2) reg_write_word(TOP_APPLY, 32'h1);
      wait_applied(1'b1, 4'b0000, "extra applies");
      restart_playback();
      core_cycles(2000 + random_below(5000));
      core_reset_and_resume($sformatf("core reset %0d after %0d applies", round, 2 + round % 2));
      check_programmed("register after a core reset");
    end

    // in narrowband, the mux returns to clk_nb after the reset
    stim_mode = STIM_IDLE;
    wait_drained();
    switch_clock(1);
    restart_playback();
    core_cycles(1500 + random_below(1500));
    core_reset_and_resume("core reset in narrowband");
    reg_expect(TOP_CLOCK, 32'h201, "CLOCK after a core reset in narrowband");
    restart_playback();
    core_cycles(2000);
    stim_mode = STIM_IDLE;
    wait_drained();
    switch_clock(0);
    core_reset_and_resume("core reset back in wideband");

    // at each phase of a back-pressured readout
    for (int phase = PHASE_FIRST; phase <= PHASE_AFTER_LAST + 4; phase++) begin
      int kind;
      kind = phase == PHASE_AFTER_LAST + 4 ? PHASE_LONG : phase > PHASE_AFTER_LAST ? PHASE_AFTER_LAST : phase;
      restart_playback();
      stall_at(kind, phase - PHASE_AFTER_LAST, reached);
      waiting_frames(waiting);
      delivered_before = frames_total;
      core_reset_and_resume($sformatf("core reset at readout phase %0d", phase));
      ready_mode = READY_RANDOM;
      #(4000.0);
      if (frames_total - delivered_before < waiting - (kind == PHASE_AFTER_LAST ? 1 : 0)) begin
        fail($sformatf("readout phase %0d: %0d frames were waiting, %0d delivered after the core reset",
                       phase, waiting, frames_total - delivered_before));
      end
    end

    // in each cycle of a buffer handover, timed from the first frame of a replay
    restart_playback();
    first_valid_armed = 1'b1;
    while (first_valid_edge < 0 && play_index < play_end) core_cycles(8);
    first_valid_armed = 1'b0;
    for (int offset = 1; offset <= 13; offset += 2) begin
      longint target;
      target = first_valid_edge - playback_start_edge - offset;
      core_reset_and_resume("handover reset");
      ready_mode = READY_RANDOM;
      restart_playback();
      while (core_edges - playback_start_edge < target) core_cycles(1);
    end
    core_reset_and_resume("handover reset");

    // the last replay runs to the end and is checked whole
    restart_playback();
    wait_playback();
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(enabled_mask(), 200000.0);
    check_final(1'b0, enabled_mask());
  endtask

  // --------------------------------------------------------------------------
  // Host reset alone
  // --------------------------------------------------------------------------

  task automatic host_reset_and_resume(string what, bit replay);
    real released;
    note(what);
    word_mode = WORDS_TO_ZERO;
    zero_seen = 1'b0;
    host_reset_pulse(RESET_MINIMUM_NS);
    released = $realtime;
    check_reset_values(what);
    stim_mode = STIM_IDLE;
    wait_drained();
    word_mode = WORDS_FREE;
    settle_clock(0);
    program_case();
    frames_forbidden = 1'b0;
    ready_mode = READY_RANDOM;
    if (replay) restart_playback();
  endtask

  task automatic run_reset_host();
    bit reached;
    load_case("workload");
    power_on_reset();
    program_case();
    reset_collector_counts();
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // mid-traffic, after an odd and an even number of applies: the core keeps
    // running and takes the reset values of the registers
    for (int round = 0; round < 2; round++) begin
      repeat (1 + round) reg_write_word(TOP_APPLY, 32'h1);
      wait_applied(1'b1, 4'b0000, "extra applies");
      if (round == 0) restart_playback();
      else resume_playback();
      core_cycles(4000 + random_below(3000));
      word_mode = WORDS_TO_ZERO;
      zero_seen = 1'b0;
      host_reset_pulse(RESET_MINIMUM_NS);
      repeat (16) host_fall_wait();
      core_cycles(LOOP_LATENCY + 2);
      word_mode = WORDS_BASE;
      word_base = 32'h0;
      core_cycles(200);
      if (!zero_seen) fail($sformatf("after a host reset that followed %0d applies, dc_freq never took FREQ_BASE 0 of the reset configuration", 2 + round));
      stim_mode = STIM_IDLE;
      check_reset_values($sformatf("register after a host reset with %0d applies", 2 + round));
      wait_drained();
      word_mode = WORDS_FREE;
      program_case();
      frames_forbidden = 1'b0;
      restart_playback();
      core_cycles(5000);
    end

    // at each phase of a back-pressured readout
    for (int phase = PHASE_FIRST; phase <= PHASE_AFTER_LAST + 4; phase++) begin
      int kind;
      kind = phase == PHASE_AFTER_LAST + 4 ? PHASE_LONG : phase > PHASE_AFTER_LAST ? PHASE_AFTER_LAST : phase;
      if (phase != PHASE_FIRST) restart_playback();
      stall_at(kind, phase - PHASE_AFTER_LAST, reached);
      host_reset_and_resume($sformatf("register after a host reset at readout phase %0d", phase), 1'b0);
    end

    // in narrowband, the reset restores clk_wb
    wait_drained();
    switch_clock(1);
    restart_playback();
    core_cycles(3000);
    stim_mode = STIM_IDLE;
    wait_drained();
    host_reset_and_resume("register after a host reset in narrowband", 1'b0);

    // in each cycle of a buffer handover
    restart_playback();
    first_valid_armed = 1'b1;
    while (first_valid_edge < 0 && play_index < play_end) core_cycles(8);
    first_valid_armed = 1'b0;
    for (int offset = 1; offset <= 13; offset += 3) begin
      longint target;
      target = first_valid_edge - playback_start_edge - offset;
      host_reset_and_resume("handover host reset", 1'b1);
      while (core_edges - playback_start_edge < target) core_cycles(1);
    end
    host_reset_and_resume("last handover host reset", 1'b0);
    restart_playback();
    wait_playback();
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(enabled_mask(), 200000.0);
    check_final(1'b0, enabled_mask());
  endtask

  // --------------------------------------------------------------------------
  // Both resets, from a random start state and in each cycle of a crossing
  // --------------------------------------------------------------------------

  task automatic both_and_resume(string what, bit [3:0] channels);
    note(what);
    both_reset_pulse(RESET_MINIMUM_NS);
    if (!core_source) core_cycles(LOOP_LATENCY + 4);
    probe_enable = 1'b0;
    probe_first = 1'b0;
    reg_expect(TOP_CONTROL, 32'h0, what);
    reg_expect(channel_address(0, CH_CIC), 32'h3, what);
    settle_clock(0);
    wait_drained();
    program_subset(channels);
    frames_forbidden = 1'b0;
    ready_mode = READY_RANDOM;
  endtask

  task automatic replay_part(int cycles);
    restart_playback();
    core_cycles(cycles);
    stim_mode = STIM_IDLE;
    wait_drained();
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    int latency;
    bit reached;
    bit [3:0] channels;
    channels = 4'b0011;
    load_case("workload");

    // a random start state: random configuration, channels, applies and
    // traffic, then both resets at a random moment
    power_on_reset();
    frames_unchecked = 1'b1;
    word_mode = WORDS_FREE;
    ready_mode = READY_RANDOM;
    stim_mode = STIM_RANDOM;
    for (int k = 0; k < 60; k++) begin
      logic [11:0] address;
      address = (random_below(3) == 0) ? 12'(random_below(12'h0A) + 1) : channel_address(random_below(4), 8'(1 + random_below(10)));
      if (address == TOP_CLOCK) continue;
      reg_write_word(address, random32());
    end
    for (int k = 0; k < 4; k++) reg_write_word(channel_address(k, CH_CONTROL), 32'h1);
    reg_write_word(TOP_APPLY, 32'h1);
    core_cycles(2000 + random_below(4000));
    stim_mode = STIM_IDLE;
    wait_drained();
    frames_unchecked = 1'b0;
    reset_collector_counts();
    both_and_resume("register after both resets from power-up", channels);
    replay_part(3000);

    // during an apply crossing, at each clk_host cycle after the APPLY write
    for (int offset = -1; offset <= 6; offset++) begin
      resume_playback();
      core_cycles(500);
      host_align();
      reg_start(1'b1, TOP_APPLY, 32'h1);
      if (offset < 0) begin
        host_fall_wait();
      end else begin
        reg_finish(data, latency, 100);
        repeat (offset) host_fall_wait();
      end
      #(random_below(19000) / 1000.0 + 0.011);
      both_and_resume($sformatf("register after both resets at apply cycle %0d", offset), channels);
      replay_part(1500);
    end

    // during a clock switch
    for (int offset = 0; offset <= 5; offset++) begin
      host_align();
      reg_start(1'b1, TOP_CLOCK, 32'h1);
      reg_finish(data, latency, 100);
      reg_idle();
      repeat (offset) host_fall_wait();
      #(random_below(19000) / 1000.0 + 0.011);
      both_and_resume($sformatf("register after both resets at switch cycle %0d", offset), channels);
      replay_part(800);
    end

    // around a buffer handover and after the last word of a readout
    both_and_resume("register after both resets before the handover sweep", channels);
    restart_playback();
    first_valid_armed = 1'b1;
    while (first_valid_edge < 0 && play_index < play_end) core_cycles(8);
    first_valid_armed = 1'b0;
    for (int offset = 1; offset <= 13; offset += 3) begin
      longint target;
      target = first_valid_edge - playback_start_edge - offset;
      both_and_resume("register after both resets at a handover", channels);
      restart_playback();
      while (core_edges - playback_start_edge < target) core_cycles(1);
    end
    for (int delay = 0; delay <= 3; delay++) begin
      both_and_resume("register after both resets after a last word", channels);
      restart_playback();
      stall_at(PHASE_AFTER_LAST, delay, reached);
    end
    both_and_resume("register after both resets", channels);
    restart_playback();
    wait_playback();
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(channels, 200000.0);
    check_final(1'b1, channels);
  endtask

  // ==========================================================================
  // Status polling while the status changes
  // ==========================================================================

  bit poll_running = 1'b0;
  int poll_reads = 0;

  task automatic poller();
    logic [11:0] addresses [12];
    logic [31:0] last [12];
    logic [31:0] data;
    int distinct_words;
    logic [31:0] previous_word;
    int latency;
    addresses[0] = TOP_LEVEL;
    addresses[1] = TOP_PHASE_ERROR;
    addresses[2] = TOP_FREQ_WORD;
    addresses[3] = TOP_FRAME_COUNT;
    addresses[4] = channel_address(0, CH_COSTAS_FREQ);
    addresses[5] = channel_address(0, CH_BITSYNC_FREQ);
    addresses[6] = channel_address(2, CH_COSTAS_FREQ);
    addresses[7] = channel_address(2, CH_BITSYNC_FREQ);
    addresses[8] = channel_address(0, CH_FRAMES_WRITTEN);
    addresses[9] = channel_address(0, CH_SYNC_COUNT);
    addresses[10] = channel_address(2, CH_FRAMES_READ);
    addresses[11] = channel_address(1, CH_FRAMES_DROPPED);
    foreach (last[k]) last[k] = '0;
    distinct_words = 0;
    previous_word = '0;
    while (poll_running) begin
      int pick;
      pick = random_below(12);
      reg_access(1'b0, addresses[pick], 32'h0, data, latency, random_below(2) == 0);
      poll_reads++;
      case (pick)
        0: if (data != 0 && !status_known(1, data)) fail($sformatf("LEVEL read 0x%08h, a value the model never held", data));
        1: if (data != 0 && !status_known(2, data)) fail($sformatf("PHASE_ERROR read 0x%08h, a value the model never held", data));
        2: begin
          if (data != 0 && !seen_words.exists(data)) fail($sformatf("FREQ_WORD read 0x%08h, a word never seen on dc_freq", data));
          if (data != previous_word) distinct_words++;
          previous_word = data;
        end
        4: if (data != 0 && !status_known(4, data)) fail($sformatf("channel 0 COSTAS_FREQ read 0x%08h, a value the model never held", data));
        5: if (data != 0 && !status_known(8, data)) fail($sformatf("channel 0 BITSYNC_FREQ read 0x%08h, a value the model never held", data));
        6: if (data != 0 && !status_known(6, data)) fail($sformatf("channel 2 COSTAS_FREQ read 0x%08h, a value the model never held", data));
        7: if (data != 0 && !status_known(10, data)) fail($sformatf("channel 2 BITSYNC_FREQ read 0x%08h, a value the model never held", data));
        3, 8, 9, 10: begin
          if (data < last[pick]) fail($sformatf("counter 0x%03h went back from %0d to %0d", addresses[pick], last[pick], data));
        end
        11: if (data != 0) fail($sformatf("channel 1 FRAMES_DROPPED reads %0d with frames read as they come", data));
        default: ;
      endcase
      if (pick == 8 && data > channel_expect(0, 2)) fail($sformatf("channel 0 FRAMES_WRITTEN %0d beyond the %0d frames of the case", data, channel_expect(0, 2)));
      if (pick == 9 && data > channel_expect(0, 3)) fail($sformatf("channel 0 SYNC_COUNT %0d beyond the model's %0d", data, channel_expect(0, 3)));
      last[pick] = data;
    end
    reg_idle();
    note($sformatf("%0d status reads, FREQ_WORD changed %0d times between reads", poll_reads, distinct_words));
    if (distinct_words < 50) fail("the polled status hardly changed, so tearing was not exercised");
  endtask

  task automatic run_poll();
    load_case("workload");
    load_status_sets("workload");
    power_on_reset();
    program_case();
    reset_collector_counts();
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    start_playback(0, case_cycles, 1'b1);
    poll_running = 1'b1;
    fork
      poller();
    join_none
    wait_playback();
    poll_running = 1'b0;
    #(1000.0);
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(enabled_mask(), 200000.0);
    check_final(1'b1, enabled_mask());
  endtask

  // ==========================================================================
  // Back-pressure, reader bubbles and overflow
  // ==========================================================================

  task automatic run_stalls();
    logic [31:0] data;
    int full;
    int polls;
    int dropped;
    load_case("workload");
    power_on_reset();
    program_case();
    reset_collector_counts();
    skip_allowed = 1'b1;
    ready_mode = READY_RANDOM;
    ready_low_percent = 50;
    start_playback(0, case_cycles, 1'b1);
    core_cycles(12000);

    // hold the port until every channel holds both buffers
    ready_mode = READY_LOW;
    polls = 0;
    do begin
      core_cycles(1000);
      full = 0;
      for (int k = 0; k < 4; k++) begin
        reg_read_word(channel_address(k, CH_STATUS), data);
        if ((data[5:4] | data[9:8]) == 2'b11) full++;
      end
      polls++;
    end while (full < 4 && polls < 40);
    if (full < 4) fail("the frame buffers of every channel never filled");
    core_cycles(2500);

    // The first frames after the stall may have been granted while some
    // channel had none yet (the arbiter holds three words and one grant), so
    // the order is checked from the fifth frame on.
    for (int k = 0; k < 4; k++) round_robin_waiting[k] = 2;
    round_robin_skip = 4;
    round_robin_left = 8;
    ready_mode = READY_HIGH;
    core_cycles(2000);
    if (round_robin_left != 0) fail($sformatf("only %0d of 12 frames after the stall", 12 - round_robin_left - round_robin_skip));

    ready_mode = READY_RANDOM;
    ready_low_percent = 40;
    wait_playback();
    wait_drained();
    check_all_words();
    ready_mode = READY_HIGH;
    wait_frames(enabled_mask(), 200000.0);
    check_final(1'b1, enabled_mask());
    dropped = 0;
    for (int k = 0; k < 4; k++) dropped += frames_skipped[k];
    note($sformatf("%0d frames delivered, %0d dropped", frames_total, dropped));
    if (dropped == 0) fail("no frame was dropped, so overflow was not exercised");
  endtask

  // ==========================================================================
  // Requests that meet on one register or resource
  // ==========================================================================

  task automatic check_masks();
    logic [11:0] addresses [13];
    logic [31:0] masks [13];
    addresses[0] = TOP_CONTROL;
    addresses[1] = TOP_FREQ_BASE;
    addresses[2] = TOP_LOOP_KP;
    addresses[3] = TOP_LOOP_KI;
    addresses[4] = TOP_LOOP_KII;
    addresses[5] = TOP_LOCK_CONFIG;
    addresses[6] = channel_address(3, CH_SC_FREQ);
    addresses[7] = channel_address(3, CH_CIC);
    addresses[8] = channel_address(3, CH_COSTAS);
    addresses[9] = channel_address(3, CH_SYMBOL_FREQ);
    addresses[10] = channel_address(3, CH_BITSYNC);
    addresses[11] = channel_address(3, CH_FRAME);
    addresses[12] = channel_address(3, CH_SYNC_MASK);
    masks = '{32'h3, 32'hFFFFFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF000F,
              32'hFFFFFFFF, 32'h3FFF, 32'h1F1F, 32'hFFFFFFFF, 32'h1F1F, 32'h1F03FF, 32'hFFFFFFFF};
    for (int k = 0; k < 13; k++) begin
      logic [31:0] value;
      value = random32();
      reg_write_word(addresses[k], 32'hFFFFFFFF);
      reg_expect(addresses[k], masks[k], "writable bits");
      reg_write_word(addresses[k], value);
      reg_expect(addresses[k], value & masks[k], "written value");
      reg_write_word(addresses[k], reset_value(addresses[k]));
    end
    reg_write_word(channel_address(3, CH_CONTROL), 32'hFFFFFFFF);
    reg_expect(channel_address(3, CH_CONTROL), 32'h1, "channel CONTROL writable bits");
    reg_write_word(channel_address(3, CH_CONTROL), 32'h0);

    // read-only and unmapped words
    reg_write_word(TOP_ID, 32'h0);
    reg_expect(TOP_ID, TOP_ID_VALUE, "ID after a write");
    reg_write_word(channel_address(1, CH_ID), 32'h0);
    reg_expect(channel_address(1, CH_ID), CHANNEL_ID_VALUE, "channel ID after a write");
    reg_write_word(TOP_FREQ_WORD, 32'hFFFFFFFF);
    reg_expect(TOP_FREQ_WORD, 32'h0, "FREQ_WORD after a write");
    reg_write_word(channel_address(2, CH_FRAMES_WRITTEN), 32'hFFFFFFFF);
    reg_expect(channel_address(2, CH_FRAMES_WRITTEN), 32'h0, "FRAMES_WRITTEN after a write");
    begin
      logic [11:0] unmapped [10];
      unmapped = '{12'h008, 12'h00A, 12'h017, 12'h0FF, 12'h100, 12'h2A5, 12'h3FF, 12'h800, 12'hFFF, 12'h40B};
      for (int k = 0; k < 10; k++) begin
        reg_write_word(unmapped[k], 32'hFFFFFFFF);
        reg_expect(unmapped[k], 32'h0, "unmapped address");
      end
      reg_expect(channel_address(2, 8'h17), 32'h0, "unlisted channel offset");
      reg_expect(channel_address(3, 8'hFF), 32'h0, "unlisted channel offset");
    end
  endtask

  task automatic run_meet();
    logic [31:0] data;
    int latency;
    int second;
    load_case("workload");
    power_on_reset();

    // reset values, then writable bits and unmapped words
    check_reset_values("reset value");
    reg_expect(TOP_CLOCK, 32'h0, "CLOCK reset value");
    reg_expect(TOP_STATUS, 32'h0, "STATUS reset value");
    reg_expect(channel_address(1, CH_STATUS), 32'h0, "channel STATUS reset value");
    check_masks();

    // open loop, so that dc_freq shows which FREQ_BASE the core holds
    reg_write_word(TOP_FREQ_BASE, 32'h11111111);
    reg_write_word(TOP_APPLY, 32'h1);
    wait_applied(1'b1, 4'b0000, "open loop");
    reg_access(1'b1, TOP_LOOP_KP, 32'h0, data, normal_latency);
    step_words[0] = 32'h11111111;
    step_words[1] = 32'h22222222;
    step_words[2] = 32'h33333333;
    step_words[3] = 32'h44444444;
    step_words[4] = 32'h55555555;
    step_count = 5;
    step_position = 0;
    word_mode = WORDS_STEPS;
    start_playback(0, case_cycles, 1'b1);
    word_mode = WORDS_STEPS;
    core_cycles(200);

    // a write that meets an apply in flight is held until the apply is taken
    reg_write_word(TOP_FREQ_BASE, 32'h22222222);
    host_align();
    reg_start(1'b1, TOP_APPLY, 32'h1);
    reg_finish(data, latency, 100);
    reg_start(1'b1, TOP_FREQ_BASE, 32'h33333333);
    reg_finish(data, second, 100);
    reg_start(1'b0, TOP_APPLY, 32'h0);
    reg_finish(data, latency, 100);
    reg_idle();
    if (data[0]) fail("APPLY_PENDING still set after a write that met the apply completed");
    core_cycles(300);
    if (step_position != 1) fail($sformatf("the core holds step %0d of FREQ_BASE after the held write, expected step 1", step_position));

    // two applies back to back: the core sees the last value
    host_align();
    reg_start(1'b1, TOP_APPLY, 32'h1);
    reg_finish(data, latency, 100);
    reg_start(1'b1, TOP_APPLY, 32'h1);
    reg_finish(data, second, 100);
    reg_idle();
    wait_applied(1'b1, 4'b0000, "back-to-back applies");
    core_cycles(300);
    if (step_position != 2) fail($sformatf("the core holds step %0d after two applies, expected step 2", step_position));

    // writes during a core reset are not held
    stim_mode = STIM_IDLE;
    wait_drained();
    rst_core_n = 1'b0;
    reg_write_word(TOP_FREQ_BASE, 32'h44444444);
    host_align();
    reg_start(1'b1, TOP_APPLY, 32'h1);
    reg_finish(data, latency, 40);
    reg_start(1'b1, TOP_FREQ_BASE, 32'h55555555);
    reg_finish(data, second, 40);
    reg_idle();
    #(RESET_MINIMUM_NS);
    rst_core_n = 1'b1;
    core_cycles(LOOP_LATENCY + 4);
    wait_applied(1'b1, 4'b0000, "apply after a core reset");
    step_position = 3;
    start_playback(0, case_cycles, 1'b1);
    word_mode = WORDS_STEPS;
    core_cycles(300);
    if (step_position != 4) fail($sformatf("after the core reset the core holds step %0d, expected the registers' FREQ_BASE", step_position));
    stim_mode = STIM_IDLE;
    wait_drained();

    // a channel with its clock stopped answers, and an apply to it never holds a write
    reg_expect(channel_address(1, CH_ID), CHANNEL_ID_VALUE, "disabled channel ID");
    host_align();
    reg_start(1'b1, channel_address(1, CH_APPLY), 32'h1);
    reg_finish(data, latency, 40);
    reg_start(1'b1, channel_address(1, CH_SC_FREQ), 32'h12345678);
    reg_finish(data, second, 40);
    reg_idle();
    reg_expect(channel_address(1, CH_SC_FREQ), 32'h12345678, "disabled channel SC_FREQ");
    reg_write_word(channel_address(1, CH_CONTROL), 32'h1);
    wait_applied(1'b0, 4'b0010, "apply to a channel once enabled");
    reg_write_word(channel_address(1, CH_CONTROL), 32'h0);

    // select writes during a switch complete at once, and the last one wins
    for (int round = 0; round < 4; round++) begin
      int final_select;
      final_select = round % 2;
      host_align();
      reg_start(1'b1, TOP_CLOCK, 32'h1);
      reg_finish(data, latency, 40);
      if (latency > normal_latency + 1) fail($sformatf("CLOCK write took %0d cycles", latency));
      if (round >= 2) begin
        reg_idle();
        repeat (round) host_fall_wait();
        host_align();
      end
      reg_start(1'b1, TOP_CLOCK, 32'(final_select));
      reg_finish(data, latency, 40);
      if (latency > normal_latency + 1) fail($sformatf("CLOCK write during a switch took %0d cycles", latency));
      reg_idle();
      reg_read_word(TOP_CLOCK, data);
      if (data[0] != final_select[0]) fail($sformatf("CLOCK.SELECT reads %0d after writing %0d during a switch", data[0], final_select));
      settle_clock(final_select);
    end
    settle_clock(1);
    stim_mode = STIM_IDLE;
  endtask

  // ==========================================================================
  // Apply after a core reset
  // ==========================================================================

  // A write held by an apply waits for one crossing, at most three clk_core
  // and three clk_host cycles, and after a core reset in narrowband also for
  // the return to clk_nb (about 300 ns). 50 clk_host cycles bound both.
  localparam int APPLY_BOUND_CYCLES = 50;

  // the west port takes no sample for 32 clk_core edges after dc_source
  // changes, which is at or before the first pulse of the new source
  localparam int SOURCE_GUARD_CYCLES = 32;

  real host_rise = -1.0;
  bit  top_toggle = 1'b0;
  bit  channel_toggle = 1'b0;
  int  longest_after_reset = 0;

  always @(posedge clk_host) host_rise = $realtime;

  task automatic bounded_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    int latency;
    reg_access(1'b1, address, data, unused, latency, 1'b0, APPLY_BOUND_CYCLES);
    if (latency > longest_after_reset) longest_after_reset = latency;
    if (trace) note($sformatf("%s: write to 0x%03h took %0d cycles", what, address, latency));
    if (address == TOP_APPLY) top_toggle = !top_toggle;
    if (address == channel_address(0, CH_APPLY)) channel_toggle = !channel_toggle;
  endtask

  // Release the core reset 1 ps after a rising edge of the selected source
  // that has a rising clk_host edge less than 2 ns after it, or 1 ps before
  // that clk_host edge. It asserts away from the source's rising edges, at
  // which the checks sample dc_freq.
  task automatic core_reset_aligned(bit source, bit late);
    real host_next;
    int edges;
    if (source) @(negedge clk_nb);
    else @(negedge clk_wb);
    #(0.5);
    rst_core_n = 1'b0;
    #(RESET_MINIMUM_NS);
    edges = 0;
    forever begin
      if (source) @(posedge clk_nb);
      else @(posedge clk_wb);
      host_next = host_rise + host_period;
      edges++;
      if (host_next - $realtime > 0.005 && host_next - $realtime < 2.0) break;
      if (edges > 400) begin
        fail("no source edge found within 2 ns before a clk_host edge");
        break;
      end
    end
    #(late ? host_next - $realtime - 0.001 : 0.001);
    rst_core_n = 1'b1;
    if (trace) note($sformatf("core reset released %0.3f ns before a clk_host edge", host_next - $realtime));
  endtask

  task automatic random_words(logic [31:0] base, int cycles, input string what);
    int matched_before;
    matched_before = words_matched;
    word_base = base;
    word_mode = WORDS_BASE;
    stim_mode = STIM_RANDOM;
    core_cycles(cycles);
    stim_mode = STIM_IDLE;
    wait_drained();
    word_mode = WORDS_FREE;
    if (words_matched - matched_before < cycles / 2) begin
      fail($sformatf("%s: %0d words equal to FREQ_BASE 0x%08h in %0d cycles", what, words_matched - matched_before, base, cycles));
    end
  endtask

  // Registers written without an apply before the reset must reach the core
  // side after it, through the host side's own apply.
  task automatic apply_after_reset(bit source, bit toggle, bit late);
    string what;
    logic [31:0] base;
    logic [31:0] subcarrier;
    logic [31:0] symbol;
    logic [31:0] data;
    what = $sformatf("%s, apply toggle %0d, release %s", source ? "narrowband" : "wideband", toggle,
                     late ? "1 ps before a clk_host edge" : "1 ps after a source edge");
    note(what);

    // toggles at the chosen value, core side holding the registers
    if (top_toggle != toggle) bounded_write(TOP_APPLY, 32'h1, what);
    if (channel_toggle != toggle) bounded_write(channel_address(0, CH_APPLY), 32'h1, what);
    wait_applied(1'b1, 4'b0001, what);
    random_words(word_base, 300, {what, ", before the reset"});

    // registers changed but not applied
    base = random32();
    subcarrier = random32();
    symbol = 32'h01000000 + (random32() & 32'h3FFFFFFF);
    reg_write_word(TOP_FREQ_BASE, base);
    reg_write_word(channel_address(0, CH_SC_FREQ), subcarrier);
    reg_write_word(channel_address(0, CH_SYMBOL_FREQ), symbol);

    core_reset_aligned(source, late);
    top_toggle = 1'b1;
    channel_toggle = 1'b1;

    // writes from the first clk_host cycle after the release, each bounded
    host_align();
    bounded_write(TOP_FREQ_BASE, base, what);
    bounded_write(channel_address(0, CH_SC_FREQ), subcarrier, what);
    bounded_write(TOP_LOCK_CONFIG, 32'h3000000A, what);
    bounded_write(channel_address(0, CH_SYMBOL_FREQ), symbol, what);
    settle_clock(source);
    core_cycles(SOURCE_GUARD_CYCLES + 8);
    wait_applied(1'b1, 4'b0001, what);

    // core side on the registers' values
    #(1000.0);
    reg_read_word(channel_address(0, CH_COSTAS_FREQ), data);
    if (data !== subcarrier) fail($sformatf("%s: COSTAS_FREQ reads 0x%08h after the core reset, SC_FREQ is 0x%08h", what, data, subcarrier));
    reg_read_word(channel_address(0, CH_BITSYNC_FREQ), data);
    if (data !== symbol) fail($sformatf("%s: BITSYNC_FREQ reads 0x%08h after the core reset, SYMBOL_FREQ is 0x%08h", what, data, symbol));
    random_words(base, 300, {what, ", after the reset"});

    // a later write and apply of each level
    base = random32();
    subcarrier = random32();
    bounded_write(TOP_FREQ_BASE, base, what);
    bounded_write(TOP_APPLY, 32'h1, what);
    bounded_write(channel_address(0, CH_SC_FREQ), subcarrier, what);
    bounded_write(channel_address(0, CH_APPLY), 32'h1, what);
    bounded_write(TOP_FREQ_BASE, base, what);
    wait_applied(1'b1, 4'b0001, what);
    #(1000.0);
    reg_read_word(channel_address(0, CH_COSTAS_FREQ), data);
    if (data !== subcarrier) fail($sformatf("%s: COSTAS_FREQ reads 0x%08h after a later apply of SC_FREQ 0x%08h", what, data, subcarrier));
    random_words(base, 300, {what, ", after a later apply"});
  endtask

  task automatic run_apply_after_reset();
    power_on_reset();
    frames_unchecked = 1'b1;
    top_toggle = 1'b1;
    channel_toggle = 1'b1;
    word_base = 32'h0;

    // loop open, so that every word is FREQ_BASE
    bounded_write(TOP_CONTROL, 32'h0, "setup");
    bounded_write(TOP_FREQ_BASE, 32'h5A5A0001, "setup");
    bounded_write(TOP_APPLY, 32'h1, "setup");
    bounded_write(channel_address(0, CH_CONTROL), 32'h1, "setup");
    channel_toggle = 1'b1;
    wait_applied(1'b1, 4'b0001, "setup");
    word_base = 32'h5A5A0001;

    switch_clock(1);
    core_cycles(SOURCE_GUARD_CYCLES + 8);
    for (int toggle = 1; toggle >= 0; toggle--) begin
      apply_after_reset(1'b1, toggle[0], 1'b0);
      apply_after_reset(1'b1, toggle[0], 1'b1);
    end
    switch_clock(0);
    core_cycles(SOURCE_GUARD_CYCLES + 8);
    for (int toggle = 1; toggle >= 0; toggle--) begin
      apply_after_reset(1'b0, toggle[0], 1'b0);
      apply_after_reset(1'b0, toggle[0], 1'b1);
    end
    note($sformatf("longest write after a core reset %0d clk_host cycles, bound %0d", longest_after_reset, APPLY_BOUND_CYCLES));
  endtask

  // ==========================================================================
  // Lock detector results across an apply
  // ==========================================================================

  // A sample of dc_i 0 and dc_q 6000 is a quarter turn, so every |e| is
  // 16,384 and the CORDIC magnitude 9,880 (6,000 times the gain of 1.647).
  localparam logic [31:0] QUARTER_TURN_ERROR = 32'd16384;
  localparam logic [31:0] QUARTER_TURN_LEVEL = 32'd9880;
  localparam int          LONGEST_WINDOW     = 32768;

  task automatic run_lock_apply();
    longint apply_edge;
    longint samples;
    power_on_reset();

    // loop open, a sample at every edge
    word_base = 32'h0;
    word_mode = WORDS_BASE;
    constant_i = 14'd0;
    constant_q = 14'd6000;
    constant_gaps = 0;
    stim_mode = STIM_CONSTANT;

    // one-sample window
    reg_write_word(TOP_CONTROL, 32'h0);
    reg_write_word(TOP_LOCK_CONFIG, 32'h10000000);
    reg_write_word(TOP_APPLY, 32'h1);
    wait_applied(1'b1, 4'b0000, "one-sample window");
    #(2000.0);
    reg_expect(TOP_PHASE_ERROR, QUARTER_TURN_ERROR, "one-sample window");
    reg_expect(TOP_LEVEL, QUARTER_TURN_LEVEL, "one-sample window");
    reg_expect(TOP_STATUS, 32'h0, "one-sample window");

    // Apply the longest window under the same samples. Its first total is
    // 32,768 samples away, so every read until then must give the results of
    // the one-sample window and never a total shifted by the new WINDOW.
    reg_write_word(TOP_LOCK_CONFIG, 32'h1000000F);
    apply_edge = core_edges;
    reg_write_word(TOP_APPLY, 32'h1);
    wait_applied(1'b1, 4'b0000, "longest window");
    for (int read = 0; read < 20; read++) begin
      reg_expect(TOP_PHASE_ERROR, QUARTER_TURN_ERROR, $sformatf("read %0d after the apply of the longest window", read));
      reg_expect(TOP_STATUS, 32'h0, $sformatf("read %0d after the apply of the longest window", read));
    end
    reg_expect(TOP_LEVEL, QUARTER_TURN_LEVEL, "after the apply of the longest window");

    // every edge carries a sample, so edges bound the samples since the apply
    samples = core_edges - apply_edge;
    note($sformatf("%0d samples from the apply to the last read, window %0d", samples, LONGEST_WINDOW));
    if (samples >= LONGEST_WINDOW) fail($sformatf("%0d samples from the apply to the last read, a whole window", samples));

    stim_mode = STIM_IDLE;
    wait_drained();
    word_mode = WORDS_FREE;
  endtask

  // ==========================================================================
  // Frames of the long-frame stimulus, of any length
  // ==========================================================================

  localparam int LONG_TAIL_BITS = 40;

  int long_offset = 0;

  function automatic int long_stream_samples(int words);
    longint bits;
    bits = longint'(info(case_extra_base + 2)) + 32 + 32 * words + LONG_TAIL_BITS;
    return int'((bits << 32) / longint'(info(case_extra_base + 1)));
  endfunction

  // lead, sync word, the first words of the payload, alternating tail
  task automatic start_stream(int words);
    long_payload_words = words;
    long_phase = '0;
    long_position = '0;
    long_left = long_stream_samples(words);
    stim_mode = STIM_LONG;
  endtask

  task automatic wait_stream_bit(int index);
    while (long_left > 0 && long_position[63:32] < 32'(index)) core_cycles(8);
  endtask

  task automatic finish_stream();
    while (long_left > 0) core_cycles(64);
    stim_mode = STIM_IDLE;
    wait_drained();
  endtask

  function automatic int payload_bit(int word);
    return int'(info(case_extra_base + 2)) + 32 + 32 * word;
  endfunction

  function automatic void expect_frame(int words);
    expected_offset[0][expected_count[0]] = long_offset;
    expected_length[0][expected_count[0]] = words;
    expected_count[0]++;
  endfunction

  // FRAME_WORDS, with the case's threshold, and a channel apply, which also
  // restarts the channel's loops for the next stream
  task automatic channel_frame_words(int words, input string what);
    logic [31:0] frame;
    frame = info(5 + 2 * (case_writes - 2));
    reg_write_word(channel_address(0, CH_FRAME), {frame[31:10], 10'(words)});
    reg_write_word(channel_address(0, CH_APPLY), 32'h1);
    wait_applied(1'b0, 4'b0001, what);
  endtask

  task automatic setup_streams();
    load_case("longframe");
    power_on_reset();
    program_case();
    reset_collector_counts();
    long_offset = expected_offset[0][0];
    expected_count[0] = 0;
    word_mode = WORDS_BASE;
    word_base = info(case_top_base + 5);
  endtask

  task automatic wait_held(int buffers, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read_word(channel_address(0, CH_STATUS), data);
      polls++;
    end while (count_ones(data[5:4] | data[9:8]) < buffers && polls < 100);
    if (count_ones(data[5:4] | data[9:8]) < buffers) fail($sformatf("%s: channel 0 holds fewer than %0d buffers, STATUS 0x%08h", what, buffers, data));
  endtask

  task automatic expect_counters(int written, int read, input string what);
    reg_expect(channel_address(0, CH_FRAMES_WRITTEN), 32'(written), {what, ", FRAMES_WRITTEN"});
    reg_expect(channel_address(0, CH_FRAMES_READ), 32'(read), {what, ", FRAMES_READ"});
    reg_expect(channel_address(0, CH_FRAMES_DROPPED), 32'h0, {what, ", FRAMES_DROPPED"});
  endtask

  // ==========================================================================
  // Channel stopped in mid-frame
  // ==========================================================================

  localparam int STOP_WORDS = 24;

  task automatic run_disable_midframe();
    logic [31:0] data;
    int latency;
    setup_streams();
    channel_frame_words(STOP_WORDS, "frame length");

    // A complete frame waits under back-pressure while the next one is being
    // written. The stop discards only the second, and the channel is enabled
    // again at once.
    ready_mode = READY_LOW;
    frame_length[0] = STOP_WORDS;
    expect_frame(STOP_WORDS);
    start_stream(STOP_WORDS);
    finish_stream();
    wait_held(1, "first frame");
    channel_frame_words(STOP_WORDS, "second stream");
    start_stream(STOP_WORDS);
    wait_stream_bit(payload_bit(12) + 16);
    note("stop at word 12, enabled again at once");
    host_align();
    reg_start(1'b1, channel_address(0, CH_CONTROL), 32'h0);
    reg_finish(data, latency, 100);
    reg_start(1'b1, channel_address(0, CH_CONTROL), 32'h1);
    reg_finish(data, latency, 100);
    reg_idle();
    finish_stream();
    #(2000.0);
    ready_mode = READY_HIGH;
    wait_frames(4'b0001, 20000.0);
    #(5000.0);
    if (frames_received[0] != 1) fail($sformatf("%0d frames delivered after a stop in mid-frame, only the waiting frame expected", frames_received[0]));
    expect_counters(0, 1, "after the stop at word 12");

    // stopped for the rest of the stream, enabled again after it
    channel_frame_words(STOP_WORDS, "third stream");
    start_stream(STOP_WORDS);
    wait_stream_bit(payload_bit(16) + 8);
    note("stop at word 16 until the stream has ended");
    reg_write_word(channel_address(0, CH_CONTROL), 32'h0);
    wait_stream_bit(payload_bit(20));
    long_left = 0;
    finish_stream();
    #(1000.0);
    reg_write_word(channel_address(0, CH_CONTROL), 32'h1);
    wait_applied(1'b0, 4'b0001, "enabled again");

    // the next stream gives one whole frame
    expect_frame(STOP_WORDS);
    start_stream(STOP_WORDS);
    finish_stream();
    wait_frames(4'b0001, 20000.0);
    #(5000.0);
    if (frames_received[0] != 2) fail($sformatf("%0d frames delivered in all, 2 expected", frames_received[0]));
    expect_counters(1, 2, "after the enabled stream");
  endtask

  // ==========================================================================
  // Frame length written while frames wait
  // ==========================================================================

  task automatic length_change(int waiting, int written, input string what);
    note(what);
    ready_mode = READY_LOW;
    frame_length[0] = waiting;
    for (int k = 0; k < 2; k++) begin
      channel_frame_words(waiting, what);
      expect_frame(waiting);
      start_stream(waiting);
      finish_stream();
      wait_held(k + 1, what);
    end
    channel_frame_words(written, what);
    #(1000.0);
    ready_mode = READY_HIGH;
    wait_frames(4'b0001, 40000.0);
    #(5000.0);
    if (in_frame) fail($sformatf("%s: a frame of %0d words ended after %0d", what, current_length, current_count));
  endtask

  task automatic run_length_change();
    setup_streams();
    length_change(16, 512, "two frames of 16 words wait, FRAME_WORDS 512 written");
    expect_counters(2, 2, "16 to 512");
    length_change(32, 2, "two frames of 32 words wait, FRAME_WORDS 2 written");
    expect_counters(4, 4, "32 to 2");

    // the new length holds for the next frame
    frame_length[0] = 2;
    expect_frame(2);
    start_stream(2);
    finish_stream();
    wait_frames(4'b0001, 20000.0);
    #(2000.0);
    if (frames_received[0] != 5) fail($sformatf("%0d frames delivered in all, 5 expected", frames_received[0]));
    expect_counters(5, 5, "after a frame of 2 words");
  endtask

  // ==========================================================================
  // Channels in lockstep
  // ==========================================================================

  // Four channels with one configuration restart at one clk_core edge after
  // a core reset, and then hold the same status at every edge. The next core
  // reset stops all four snapshots at one clk_host edge, so every status
  // register must read the same in each channel while that reset is held.
  localparam int          LOCKSTEP_ROUNDS = 40;
  localparam logic [31:0] LOCKSTEP_BASE   = 32'h2468ACE1;

  task automatic lockstep_compare(input string what, input bit all_status, output logic [31:0] costas);
    logic [7:0]  offsets [$];
    logic [31:0] first;
    logic [31:0] data;
    offsets = '{CH_COSTAS_FREQ, CH_BITSYNC_FREQ};
    if (all_status) offsets = '{CH_STATUS, CH_FRAMES_WRITTEN, CH_FRAMES_DROPPED, CH_SYNC_COUNT, CH_COSTAS_FREQ, CH_BITSYNC_FREQ};
    costas = '0;
    foreach (offsets[index]) begin
      reg_read_word(channel_address(0, offsets[index]), first);
      if (offsets[index] == CH_COSTAS_FREQ) costas = first;
      for (int k = 1; k < 4; k++) begin
        reg_read_word(channel_address(k, offsets[index]), data);
        if (data !== first) begin
          fail($sformatf("%s: channel %0d reads 0x%08h at offset 0x%02h, channel 0 reads 0x%08h",
                         what, k, data, offsets[index], first));
        end
      end
    end
  endtask

  // Core reset in mid-traffic, held over the reads. A capture made in the
  // clk_host cycle in which the reset comes is never loaded, so every other
  // reset comes in the last 3 ns of a cycle, which leaves most of it for one.
  task automatic lockstep_reset(input string what, input bit compare, input bit all_status, input bit late,
                                output logic [31:0] costas);
    real asserted;
    if (trace) note(what);
    if (late) begin
      host_fall_wait();
      #(host_period - high_time(host_period) - 0.1 - random_below(2900) / 1000.0);
    end else begin
      #(random_below(7000) / 1000.0 + 0.013);
    end
    rst_core_n = 1'b0;
    asserted = $realtime;
    stim_mode = STIM_IDLE;
    word_mode = WORDS_FREE;
    costas = '0;
    repeat (4) host_fall_wait();
    if (compare) lockstep_compare(what, all_status, costas);
    if ($realtime - asserted < RESET_MINIMUM_NS) #(RESET_MINIMUM_NS - ($realtime - asserted));
    clear_of_wb_edge();
    rst_core_n = 1'b1;
    core_cycles(LOOP_LATENCY + 4);
    wait_applied(1'b1, 4'b1111, what);
    settle_clock(0);
  endtask

  task automatic lockstep_stream(int cycles);
    word_base = LOCKSTEP_BASE;
    word_mode = WORDS_BASE;
    stim_mode = STIM_RANDOM;
    core_cycles(cycles);
  endtask

  task automatic run_lockstep();
    logic [31:0] sync_word;
    logic [31:0] costas;
    logic [31:0] last_costas;
    int          moved;
    power_on_reset();
    frames_unchecked = 1'b1;

    // Costas gains below one NCO LSB per error LSB, as in the low_gain case,
    // and a sync word that random bits do not match
    sync_word = random32();
    reg_write_word(TOP_FREQ_BASE, LOCKSTEP_BASE);
    reg_write_word(TOP_APPLY, 32'h1);
    for (int k = 0; k < 4; k++) begin
      reg_write_word(channel_address(k, CH_SC_FREQ), 32'h0C000000);
      reg_write_word(channel_address(k, CH_CIC), 32'h00000903);
      reg_write_word(channel_address(k, CH_COSTAS), 32'h00000E0E);
      reg_write_word(channel_address(k, CH_SYMBOL_FREQ), 32'h40000000);
      reg_write_word(channel_address(k, CH_BITSYNC), 32'h00000E16);
      reg_write_word(channel_address(k, CH_SYNC_WORD), sync_word);
      reg_write_word(channel_address(k, CH_SYNC_MASK), 32'hFFFFFFFF);
      reg_write_word(channel_address(k, CH_FRAME), 32'h00000002);
      reg_write_word(channel_address(k, CH_CONTROL), 32'h1);
    end
    wait_applied(1'b1, 4'b1111, "lockstep setup");
    lockstep_reset("lockstep start", 1'b0, 1'b0, 1'b0, costas);

    // random samples, then a core reset
    moved = 0;
    last_costas = 32'h0C000000;
    for (int round = 0; round < LOCKSTEP_ROUNDS; round++) begin
      lockstep_stream(200 + random_below(600));
      lockstep_reset($sformatf("lockstep core reset %0d", round), 1'b1, round % 8 == 0, round % 2 == 1, costas);
      if (costas != last_costas) moved++;
      last_costas = costas;
    end

    // the status once the samples have stopped
    lockstep_stream(4000);
    stim_mode = STIM_IDLE;
    wait_drained();
    #(2000.0);
    lockstep_compare("lockstep after the samples", 1'b1, costas);
    note($sformatf("%0d core resets, COSTAS_FREQ new at %0d of them", LOCKSTEP_ROUNDS, moved));
    if (moved < LOCKSTEP_ROUNDS - 2) fail("the status hardly changed between core resets, so the snapshots were not exercised");
  endtask

  // ==========================================================================
  // Register clock in scan_mode
  // ==========================================================================

  // With scan_mode high every register is clocked by clk_scan, so the west
  // outputs change only at its rising edges, scan_phase + k * scan_period.
  bit scan_watch = 1'b0;
  int scan_changes = 0;
  int scan_misses = 0;

  function automatic bit at_scan_rise();
    real offset;
    offset = $realtime - scan_phase;
    offset -= scan_period * $floor(offset / scan_period + 0.5);
    return offset < 0.001 && offset > -0.001;
  endfunction

  always @(dc_freq_valid or dc_freq) begin
    if (scan_watch) begin
      scan_changes++;
      if (!at_scan_rise()) begin
        scan_misses++;
        if (scan_misses <= 4) fail("a west output changed in scan_mode away from a rising clk_scan edge");
      end
    end
  end

  task automatic run_scan_clock();
    load_case("switch");
    power_on_reset();
    program_case();

    // the west port is driven here on clk_scan, and the host side is left idle
    checking = 1'b0;
    core_known = 1'b0;
    dc_valid = 1'b0;
    @(negedge clk_scan);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk_scan);
    scan_watch = 1'b1;
    repeat (200) begin
      @(negedge clk_scan);
      dc_i = info(case_extra_base)[13:0];
      dc_q = info(case_extra_base)[27:14];
      dc_valid = random_below(2) == 0;
    end
    dc_valid = 1'b0;
    repeat (LOOP_LATENCY + 4) @(negedge clk_scan);
    scan_watch = 1'b0;
    note($sformatf("%0d changes of dc_freq and dc_freq_valid in scan_mode", scan_changes));
    if (scan_changes < 100) fail($sformatf("only %0d changes of the west outputs in scan_mode", scan_changes));

    // back to functional operation through both resets
    scan_mode = 1'b0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #(RESET_MINIMUM_NS);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (4) host_fall_wait();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real limit_us = 5000.0;
  real powerup_ns = 300.0;

  // A list such as +test=switch,west_follow +seed=5,16 runs one test after
  // another in one simulation, each from both resets and with its own seed,
  // because sign-off takes at most twelve runs.
  function automatic void split_list(string text, ref string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        items.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  function automatic void seed_random(int seed);
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
  endfunction

  // the bench's own state as at time 0, for the next test of a list
  task automatic clear_bench_state();
    ready_mode = READY_HIGH;
    ready_low_percent = 20;
    ready_stall_left = 0;
    stop_word = 0;
    stop_min_length = 0;
    stop_at_last = 1'b0;
    stopped = 1'b0;
    ready_once = 1'b0;
    skip_allowed = 1'b0;
    frames_forbidden = 1'b0;
    frames_unchecked = 1'b0;
    last_sender = 3;
    round_robin_left = 0;
    round_robin_skip = 0;
    for (int k = 0; k < 4; k++) round_robin_waiting[k] = 0;
    frame_fail_count = 0;
    reset_collector_counts();

    stim_mode = STIM_IDLE;
    play_index = 0;
    play_end = 0;
    word_mode = WORDS_FREE;
    word_index = 0;
    word_base = '0;
    zero_seen = 1'b0;
    word_fail_count = 0;
    words_matched = 0;
    first_capture = -1;
    last_capture = -1;
    latency_seen = -1;
    seen_words.delete();
    status_allowed.delete();
    step_count = 0;
    step_position = 0;
    long_left = 0;
    long_payload_words = 0;
    probe_enable = 1'b0;
    probe_first = 1'b0;
    normal_latency = 0;

    switch_monitor = 1'b0;
    switch_index = 0;
    switch_last_event = -1.0;
    switch_source = -1;
    switch_locked = -1;
    switch_first_new = -1.0;
    switch_target = -1;
    switch_min_gap = 1.0e9;
    switch_events = 0;
    first_valid_armed = 1'b0;
    first_valid_edge = -1;
    poll_running = 1'b0;
    poll_reads = 0;
    longest_after_reset = 0;
    constant_i = '0;
    constant_q = '0;
    constant_gaps = 0;
    following = 1'b0;
    resync_left = -1;
    change_edges = 1000;
    follow_switches = 0;
    follow_kept = 0;
    follow_resolved = 0;
    follow_earliest = 1000;
    follow_latest = 0;
    resume_earliest = 1000;
    resume_latest = 0;
    words_skipped = 0;
    reg_idle();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":          run_case("workload", 1'b1);
      "narrowband":        run_case("narrowband", 1'b0);
      "fm":                run_case("fm", 1'b0);
      "narrowloop":        run_case("narrowloop", 1'b0);
      "longframe":         run_longframe();
      "switch":            run_switch();
      "reset_core":        run_reset_core();
      "reset_host":        run_reset_host();
      "reset_both":        run_reset_both();
      "poll":              run_poll();
      "stalls":            run_stalls();
      "meet":              run_meet();
      "west_follow":       run_west_follow();
      "apply_after_reset": run_apply_after_reset();
      "disable_midframe":  run_disable_midframe();
      "length_change":     run_length_change();
      "rate":              run_case("rate", 1'b0);
      "scan_clock":        run_scan_clock();
      "low_gain":          run_case("low_gain", 1'b0);
      "lockstep":          run_lockstep();
      "lock_apply":        run_lock_apply();
      default:             fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string test_list;
    string seed_list;
    string tests [$];
    string seeds [$];
    test_list = test_name;
    seed_list = "";
    if ($value$plusargs("test=%s", test_list)) ;
    if ($value$plusargs("seed=%s", seed_list)) ;
    split_list(test_list, tests);
    split_list(seed_list, seeds);
    if (seed_list.len() > 0) seed_random(seeds[0].atoi());
    if ($value$plusargs("period_ns=%f", wb_period)) ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("powerup_ns=%f", powerup_ns)) ;
    void'(random32());
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    wb_phase = 0.5 + random_below(7000) / 1000.0;
    nb_phase = 0.5 + random_below(23000) / 1000.0;
    host_phase = 0.5 + random_below(19000) / 1000.0;
    scan_phase = 0.5 + random_below(39000) / 1000.0;
    clocks_on = 1'b1;

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        $display("BENCH FAIL: %0d checks failed", errors);
        $finish;
      end
    join_none

    for (int index = 0; index < tests.size(); index++) begin
      test_name = tests[index];
      if (index > 0) begin
        clear_bench_state();
        if (index < seeds.size()) begin
          seed_random(seeds[index].atoi());
          void'(random32());
        end
      end
      note($sformatf("test %s", test_name));
      run_test(test_name);
    end

    #(100.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
