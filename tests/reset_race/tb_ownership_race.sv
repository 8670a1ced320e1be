// ============================================================================
// tb_ownership_race.sv : writer reset against the load of a complete frame
// ============================================================================
`timescale 1ns/100fs

// The writer marks a frame complete at C0 with its last word at 0x1ff, and
// the buffer ownership loads written and last_word at the next clk_core edge
// (C1). In the channel, rst_writer_n reaches the ownership first and the
// writer's complete flag and write address are cleared later, through a flop
// and a reset tree, each bit at its own time. The clock gates let the pulse
// that has begun run to its end (section 4.2 of the Clocking document), so
// C1 can arrive between these clears, and clk_core stops until the reset
// ends. The handover reset and the host reset stay inactive. Every case
// checks that the frame is either discarded (written never rises and the
// buffer is never handed over) or read out whole, with last_word at 0x1ff
// wherever written, full_host or taken is high. A frame loaded before the
// reset is kept (section 6.4 of the Channel Control document) and must be
// read out, and the buffer must be free again at the end of each case.

module tb_ownership_race;

  localparam real CORE_HALF    = 3.7035;
  localparam real CORE_PERIOD  = 2.0 * CORE_HALF;
  localparam real HOST_HALF    = 10.0;
  localparam real SETTLE       = 0.01;
  localparam real RESET_LENGTH = 400.0;
  localparam int  WRITE_CYCLES = 20;
  localparam int  RUN_CYCLES   = 100;
  localparam int  READ_CYCLES  = 3;

  localparam logic [8:0] LAST_WORD = 9'h1ff;

  // raw reset release to the first clk_core edge: four clk_wb edges and the
  // insertion delay
  localparam real RESTART = 3.0 * CORE_PERIOD + 4.7;

  // C1 against the fall of rst_writer_n, at odd multiples of 50 ps
  localparam int  OFFSETS     = 25;
  localparam real OFFSET_LOW  = -0.95;
  localparam real OFFSET_STEP = 0.1;

  // Clear of each writer bit after rst_writer_n, in ps, bit 9 for complete
  // and bits 8:0 for the address. The fixed patterns come first, then
  // random draws.
  localparam int PATTERNS       = 30;
  localparam int FIXED_PATTERNS = 6;
  localparam int DELAY_MAX      = 600;

  localparam int KIND_WRITTEN = 0;
  localparam int KIND_HANDED  = 1;
  localparam int KIND_LOST    = 2;
  localparam int KIND_STUCK   = 3;
  localparam int KINDS        = 4;

  logic       clk_core;
  logic       clk_host;
  logic       handover_rst_n;
  logic       rst_host_n;
  logic       rst_writer_n;
  logic [9:0] writer_bit_rst_n;
  logic       complete;
  logic       complete_next;
  logic [8:0] write_address;
  logic [8:0] address_next;
  logic       read_done;
  logic       free;
  logic       waiting;
  logic [8:0] last_word;
  logic       taken;
  logic       full_host;
  logic       busy;

  // ==========================================================================
  // Writer registers and design
  // ==========================================================================

  always_ff @(posedge clk_core or negedge writer_bit_rst_n[9]) begin
    if (!writer_bit_rst_n[9]) begin
      complete <= 1'b0;
    end else begin
      complete <= complete_next;
    end
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_address
    logic address_bit;

    always_ff @(posedge clk_core or negedge writer_bit_rst_n[bit_index]) begin
      if (!writer_bit_rst_n[bit_index]) begin
        address_bit <= 1'b0;
      end else begin
        address_bit <= address_next[bit_index];
      end
    end

    assign write_address[bit_index] = address_bit;
  end

  tmrx_buffer_ownership dut (
    .clk_core           (clk_core),
    .rst_core_n         (handover_rst_n),
    // OLD_PORTS: an ownership from before its load took the writer's reset
`ifndef OLD_PORTS
    .rst_writer_n       (rst_writer_n),
`endif
    .complete           (complete),
    .complete_last_word (write_address),
    .other_waiting      (1'b0),
    .free               (free),
    .waiting            (waiting),
    .last_word          (last_word),
    .clk_host           (clk_host),
    .rst_host_n         (rst_host_n),
    .read_done          (read_done),
    .taken              (taken),
    .full_host          (full_host),
    .busy               (busy)
  );

  // ==========================================================================
  // Clocks and reader
  // ==========================================================================

  initial begin
    clk_host = 1'b0;
    #(5.3);
    forever begin
      clk_host = 1'b1;
      #(HOST_HALF);
      clk_host = 1'b0;
      #(HOST_HALF);
    end
  end

  // clk_core at the sinks, driven by the sequence
  task automatic core_cycle();
    clk_core = 1'b1;
    #(CORE_HALF);
    clk_core = 1'b0;
    #(CORE_HALF);
  endtask

  // readout done a few cycles after the take
  always @(posedge clk_host) begin
    if (taken === 1'b1) begin
      repeat (READ_CYCLES) begin
        @(posedge clk_host);
      end
      read_done <= 1'b1;
      @(posedge clk_host);
      read_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Case record and monitors
  // ==========================================================================

  int    cases;
  int    failed_cases;
  int    kept;
  int    discarded;
  int    kind_count [KINDS];
  bit    case_kind  [KINDS];
  string case_text;
  int    case_written;
  int    case_taken;

  task automatic note(input int kind, input string text);
    if (!case_kind[kind]) begin
      case_text = {case_text, "; ", text};
    end
    case_kind[kind] = 1'b1;
  endtask

  logic written_before;

  always @(posedge clk_core) begin
    written_before = dut.written;
    #(SETTLE);
    case_written += int'(written_before !== 1'b1 && dut.written === 1'b1);
    if (dut.written === 1'b1 && last_word !== LAST_WORD) begin
      note(KIND_WRITTEN, $sformatf("written with last_word 0x%03h, expected 0x%03h or the frame discarded",
                                   last_word, LAST_WORD));
    end
  end

  // taken is high only with full_host, so full_host covers both
  logic full_before;
  logic taken_before;

  always @(posedge clk_host) begin
    full_before  = full_host;
    taken_before = taken;
    #(SETTLE);
    case_taken += int'(taken_before !== 1'b1 && taken === 1'b1);
    if (full_host === 1'b1 && last_word !== LAST_WORD) begin
      note(KIND_HANDED, $sformatf("full_host %s with last_word 0x%03h, expected 0x%03h",
                                  full_before === 1'b1 ? "high" : "rose", last_word, LAST_WORD));
    end
  end

  // each writer bit cleared at its own delay after rst_writer_n
  real  writer_delay [10];
  event writer_reset;

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_writer_reset
    always @(writer_reset) begin
      #(writer_delay[bit_index] / 1000.0);
      writer_bit_rst_n[bit_index] = 1'b0;
    end
  end

  // ==========================================================================
  // One case
  // ==========================================================================

  task automatic run_case(input real offset);
    realtime c0;
    realtime t0;
    string   timing;

    case_text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      case_kind[kind] = 1'b0;
    end
    case_written = 0;
    case_taken   = 0;

    // last words of the frame, the last one with complete at C0
    for (int cycle = 0; cycle < WRITE_CYCLES; cycle++) begin
      address_next  = LAST_WORD - 9'(WRITE_CYCLES - 1 - cycle);
      complete_next = cycle == WRITE_CYCLES - 1;
      if (cycle < WRITE_CYCLES - 1) begin
        core_cycle();
      end
    end

    // C0, C1 and the reset
    c0 = $realtime;
    t0 = c0 + CORE_PERIOD - offset;
    clk_core = 1'b1;
    fork
      begin
        #(t0 - c0);
        rst_writer_n = 1'b0;
        -> writer_reset;
      end
      begin
        #(CORE_HALF);
        clk_core      = 1'b0;
        complete_next = 1'b0;
        #(CORE_HALF);
        clk_core = 1'b1;
        #(CORE_HALF);
        clk_core = 1'b0;
      end
    join

    // clk_core restarts after the reset, which ends at its second edge
    #(t0 + RESET_LENGTH - $realtime);
    #(RESTART);
    core_cycle();
    clk_core         = 1'b1;
    rst_writer_n     <= 1'b1;
    writer_bit_rst_n <= '1;
    address_next     = '0;
    #(CORE_HALF);
    clk_core = 1'b0;
    #(CORE_HALF);
    repeat (RUN_CYCLES) begin
      core_cycle();
    end

    // checks
    if (case_written > 1 || case_taken != case_written) begin
      note(KIND_LOST, $sformatf("frame written %0d times and taken %0d times", case_written, case_taken));
    end
    if (offset < 0.0 && case_written == 0) begin
      note(KIND_LOST, "frame loaded before the reset was discarded");
    end
    if (free !== 1'b1 || busy !== 1'b0 || full_host !== 1'b0) begin
      note(KIND_STUCK, $sformatf("buffer not free at the end of the case (free %b, busy %b, full_host %b)",
                                 free, busy, full_host));
    end

    cases++;
    kept      += int'(case_taken != 0);
    discarded += int'(case_written == 0);
    if (case_text != "") begin
      failed_cases++;
      for (int kind = 0; kind < KINDS; kind++) begin
        kind_count[kind] += int'(case_kind[kind]);
      end
      timing = $sformatf("C1 %+0.2f ns from rst_writer_n fall, writer cleared after it at (ps) complete %0.0f, address[8:0]",
                         offset, writer_delay[9]);
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        timing = {timing, $sformatf(" %0.0f", writer_delay[bit_index])};
      end
      $display("case %0d (%s)%s", cases, timing, case_text);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;
  int state;

  task automatic set_delays(input int pattern);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      case (pattern)
        0: writer_delay[bit_index] = 0.0;
        1: writer_delay[bit_index] = DELAY_MAX;
        2: writer_delay[bit_index] = bit_index >= 4 && bit_index < 9 ? 0.0 : 400.0;
        3: writer_delay[bit_index] = bit_index < 4 ? 0.0 : 400.0;
        4: writer_delay[bit_index] = bit_index == 9 ? 0.0 : DELAY_MAX;
        5: writer_delay[bit_index] = bit_index == 9 ? DELAY_MAX : 0.0;
        default: writer_delay[bit_index] = $unsigned($random(state)) % (DELAY_MAX + 1);
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state            = seed;
    clk_core         = 1'b0;
    handover_rst_n   = 1'b1;
    rst_host_n       = 1'b1;
    rst_writer_n     = 1'b1;
    writer_bit_rst_n = '1;
    complete_next    = 1'b0;
    address_next     = '0;
    read_done        = 1'b0;
    cases            = 0;
    failed_cases     = 0;
    kept             = 0;
    discarded        = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
    end

    // every reset, released at an edge of its clock
    #(1.0);
    handover_rst_n   = 1'b0;
    rst_host_n       = 1'b0;
    rst_writer_n     = 1'b0;
    writer_bit_rst_n = '0;
    #(RESET_LENGTH);
    fork
      begin
        repeat (2) begin
          @(posedge clk_host);
        end
        rst_host_n <= 1'b1;
      end
      begin
        #(RESTART);
        core_cycle();
        clk_core         = 1'b1;
        handover_rst_n   <= 1'b1;
        rst_writer_n     <= 1'b1;
        writer_bit_rst_n <= '1;
        #(CORE_HALF);
        clk_core = 1'b0;
        #(CORE_HALF);
      end
    join
    repeat (RUN_CYCLES) begin
      core_cycle();
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      set_delays(pattern);
      for (int step = 0; step < OFFSETS; step++) begin
        run_case(OFFSET_LOW + step * OFFSET_STEP);
      end
    end

    $display("summary: ownership, %0d cases, %0d frames read out, %0d discarded, %0d failed", cases, kept,
             discarded, failed_cases);
    $display("failures by kind: written with a torn last_word %0d, handed over with a torn last_word %0d, frame lost %0d, buffer not free %0d",
             kind_count[KIND_WRITTEN], kind_count[KIND_HANDED], kind_count[KIND_LOST], kind_count[KIND_STUCK]);
    if (failed_cases == 0 && cases == PATTERNS * OFFSETS) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish(0);
  end

  // watchdog
  initial begin
    #(5.0e6);
    $display("watchdog expired after %0d cases", cases);
    $display("FAIL");
    $finish(0);
  end

endmodule
