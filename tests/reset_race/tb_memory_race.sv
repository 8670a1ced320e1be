// ============================================================================
// tb_memory_race.sv : writer reset against the last write to the frame memory
// ============================================================================
`timescale 1ns/100fs

// Buffer 0 holds a complete frame that the reader has taken, and the writer
// has loaded a word of buffer 1 at C0. In the channel, rst_writer_n reaches
// the frame memory first and the writer's write_enable, write_address and
// write_data are cleared later, through a flop and a reset tree, each bit at
// its own time. The clock gates let the pulse that has begun run to its end
// (section 4.2 of the Clocking document), so the next clk_write edge (C1) can
// reach the SRAMs between these clears, and clk_write then stops until the
// reset ends. A write_address[9] cleared under a write_enable that is still
// high points port A at buffer 0. Every case reads buffer 0 out by port B
// after the reset and checks that no word changed, since a core reset keeps
// a frame that the reader holds (section 6.4 of the Channel Control
// document).
//
// The kit's SRAM model leaves its notifier unconnected and Icarus runs no
// timing checks, so the bench checks the window itself and fails a case when
// port A of an SRAM in buffer 0 is enabled, or its enable changes, from
// SETUP before C1 to HOLD after it (a timing violation at buffer 1 is
// accepted, because the frame being written is discarded).

module tb_memory_race;

  localparam real WRITE_HALF   = 3.7035;
  localparam real WRITE_PERIOD = 2.0 * WRITE_HALF;
  localparam real READ_HALF    = 10.0;
  localparam real SETTLE       = 0.01;
  localparam real RESET_LENGTH = 400.0;
  localparam int  RUN_CYCLES   = 4;
  localparam int  WORDS        = 512;

  // The model's setup and hold on A_MEN, which cover the slow-corner
  // Liberty figures (at most 0.97 ns and 0.91 ns).
  localparam real SETUP = 1.0;
  localparam real HOLD  = 1.0;

  localparam logic [31:0] FRAME_DATA = 32'ha000_0000;
  localparam logic [31:0] OLD_DATA   = 32'h5a5a_0000;
  localparam logic [31:0] LAST_DATA  = 32'h1234_5678;

  // raw reset release to the first clk_write edge: four clk_wb edges and the
  // insertion delay
  localparam real RESTART = 3.0 * WRITE_PERIOD + 4.7;

  // C1 against the fall of rst_writer_n, at odd multiples of 50 ps
  localparam int  OFFSETS     = 40;
  localparam real OFFSET_LOW  = -0.95;
  localparam real OFFSET_STEP = 0.1;

  // Clear of each writer register after rst_writer_n, in ps: bits 9:0 of the
  // address, then write_enable, then write_data. Delays are multiples of
  // 20 ps, so no clear meets C1 or an end of its window in one time step.
  // Six fixed patterns come first, then random draws.
  localparam int REGISTERS  = 12;
  localparam int ENABLE     = 10;
  localparam int DATA       = 11;
  localparam int PATTERNS   = 24;
  localparam int DELAY_MAX  = 600;
  localparam int DELAY_STEP = 20;

  localparam int KIND_CHANGED = 0;
  localparam int KIND_WINDOW  = 1;
  localparam int KIND_LOST    = 2;
  localparam int KINDS        = 3;

  logic                 clk_write;
  logic                 clk_read;
  logic                 rst_writer_n;
  logic [REGISTERS-1:0] register_rst_n;
  logic                 write_enable;
  logic                 enable_next;
  logic [9:0]           write_address;
  logic [9:0]           address_next;
  logic [31:0]          write_data;
  logic [31:0]          data_next;
  logic                 read_enable;
  logic [9:0]           read_address;
  logic [31:0]          read_data;

  // ==========================================================================
  // Writer registers and design
  // ==========================================================================

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_address
    logic address_bit;

    always_ff @(posedge clk_write or negedge register_rst_n[bit_index]) begin
      if (!register_rst_n[bit_index]) begin
        address_bit <= 1'b0;
      end else begin
        address_bit <= address_next[bit_index];
      end
    end

    assign write_address[bit_index] = address_bit;
  end

  always_ff @(posedge clk_write or negedge register_rst_n[ENABLE]) begin
    if (!register_rst_n[ENABLE]) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= enable_next;
    end
  end

  always_ff @(posedge clk_write or negedge register_rst_n[DATA]) begin
    if (!register_rst_n[DATA]) begin
      write_data <= '0;
    end else begin
      write_data <= data_next;
    end
  end

  tmrx_frame_memory dut (
    .clk_write     (clk_write),
    // OLD_PORTS: a frame memory from before port A took the writer's reset
`ifndef OLD_PORTS
    .rst_writer_n  (rst_writer_n),
`endif
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_read),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_read = 1'b0;
    #(5.3);
    forever begin
      clk_read = 1'b1;
      #(READ_HALF);
      clk_read = 1'b0;
      #(READ_HALF);
    end
  end

  // clk_write at the SRAM pins, driven by the sequence
  task automatic write_cycle();
    clk_write = 1'b1;
    #(WRITE_HALF);
    clk_write = 1'b0;
    #(WRITE_HALF);
  endtask

  // ==========================================================================
  // Case record and monitors
  // ==========================================================================

  int    cases;
  int    failed_cases;
  int    landed;
  int    kept;
  int    torn;
  int    kind_count [KINDS];
  bit    case_kind  [KINDS];
  string case_text;

  task automatic note(input int kind, input string text);
    if (!case_kind[kind]) begin
      case_text = {case_text, "; ", text};
    end
    case_kind[kind] = 1'b1;
  endtask

  // port A enable of buffer 0 changing within the window of C1
  realtime window_c1;
  bit      window_hit;

  always @(dut.g_sram[0].u_sram.A_MEN or dut.g_sram[1].u_sram.A_MEN) begin
    if ($realtime >= window_c1 - SETUP && $realtime <= window_c1 + HOLD) begin
      window_hit = 1'b1;
    end
  end

  // each writer register cleared at its own delay after rst_writer_n
  real  writer_delay [REGISTERS];
  event writer_reset;

  for (genvar register_index = 0; register_index < REGISTERS; register_index++) begin : g_writer_reset
    always @(writer_reset) begin
      #(writer_delay[register_index] / 1000.0);
      register_rst_n[register_index] = 1'b0;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Read data is taken just after the edge of its read, where it stays for
  // the cycle that follows.
  task automatic read_word(input logic [9:0] address, output logic [31:0] word);
    read_enable  = 1'b1;
    read_address = address;
    @(posedge clk_read);
    #(SETTLE);
    read_enable = 1'b0;
    word        = read_data;
  endtask

  task automatic check_buffer_zero();
    logic [31:0] word;
    int          changed;

    changed = 0;
    @(posedge clk_read);
    #(SETTLE);
    for (int address = 0; address < WORDS; address++) begin
      read_word(10'(address), word);
      if (word !== FRAME_DATA + address) begin
        if (changed == 0) begin
          note(KIND_CHANGED, $sformatf("a: buffer 0 word 0x%03h read %08h, expected %08h", 10'(address), word,
                                       FRAME_DATA + address));
        end
        changed++;
      end
    end
    if (changed > 1) begin
      case_text = {case_text, $sformatf(" (%0d words changed)", changed)};
    end
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================

  // Buffer 0 is written whole, then the old word at the target of buffer 1.
  // C0 loads the last word. As in the writer, write_enable falls at C1 and
  // the address stays, so C1 itself moves no enable of buffer 0.
  task automatic run_case(input bit reset, input real offset, input logic [9:0] target);
    realtime     c0;
    realtime     c1;
    realtime     t0;
    logic [1:0]  enable_at_setup;
    logic [31:0] word;
    string       timing;

    case_text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      case_kind[kind] = 1'b0;
    end

    // frame in buffer 0, old word in buffer 1
    enable_next = 1'b1;
    for (int address = 0; address < WORDS; address++) begin
      address_next = 10'(address);
      data_next    = FRAME_DATA + address;
      write_cycle();
    end
    address_next = target;
    data_next    = OLD_DATA | target;
    write_cycle();

    // C0, C1 and the reset
    data_next  = LAST_DATA;
    c0         = $realtime;
    c1         = c0 + WRITE_PERIOD;
    t0         = c1 - offset;
    window_c1  = c1;
    window_hit = 1'b0;
    clk_write  = 1'b1;
    fork
      begin
        if (reset) begin
          #(t0 - c0);
          rst_writer_n = 1'b0;
          -> writer_reset;
        end
      end
      begin
        #(WRITE_HALF);
        clk_write   = 1'b0;
        enable_next = 1'b0;
        #(WRITE_HALF - SETUP);
        enable_at_setup = {dut.g_sram[1].u_sram.A_MEN, dut.g_sram[0].u_sram.A_MEN};
        #(SETUP);
        clk_write = 1'b1;
        #(WRITE_HALF);
        clk_write = 1'b0;
      end
    join

    // clk_write restarts after the reset, which ends at its second edge
    #(c1 + RESET_LENGTH - $realtime);
    #(RESTART);
    write_cycle();
    clk_write      = 1'b1;
    rst_writer_n   <= 1'b1;
    register_rst_n <= '1;
    #(WRITE_HALF);
    clk_write = 1'b0;
    #(WRITE_HALF);
    repeat (RUN_CYCLES) begin
      write_cycle();
    end

    // checks
    if (enable_at_setup !== 2'b00 || window_hit) begin
      note(KIND_WINDOW, $sformatf("b: port A of buffer 0 enabled or changing from %0.1f ns before C1 to %0.1f ns after it",
                                  SETUP, HOLD));
    end
    check_buffer_zero();
    read_word(target, word);
    if (word === LAST_DATA) begin
      landed++;
    end else if (word === (OLD_DATA | target)) begin
      kept++;
    end else begin
      torn++;
    end
    if (!reset && word !== LAST_DATA) begin
      note(KIND_LOST, $sformatf("c: buffer 1 word 0x%03h read %08h without a reset, expected %08h", target, word,
                                LAST_DATA));
    end

    cases++;
    if (case_text != "") begin
      failed_cases++;
      for (int kind = 0; kind < KINDS; kind++) begin
        kind_count[kind] += int'(case_kind[kind]);
      end
      if (reset) begin
        timing = $sformatf("C1 %+0.2f ns from rst_writer_n fall, word 0x%03h, writer cleared after it at (ps) write_enable %0.0f, write_data %0.0f, write_address[9:0]",
                           offset, target, writer_delay[ENABLE], writer_delay[DATA]);
        for (int bit_index = 9; bit_index >= 0; bit_index--) begin
          timing = {timing, $sformatf(" %0.0f", writer_delay[bit_index])};
        end
      end else begin
        timing = $sformatf("no reset, word 0x%03h", target);
      end
      $display("case %0d (%s)%s", cases, timing, case_text);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int         seed;
  int         state;
  logic [9:0] target;

  task automatic set_delays(input int pattern);
    for (int index = 0; index < REGISTERS; index++) begin
      case (pattern)
        0: writer_delay[index] = 0.0;
        1: writer_delay[index] = DELAY_MAX;
        2: writer_delay[index] = index == 9 ? 0.0 : index == ENABLE ? DELAY_MAX : DELAY_MAX / 2;
        3: writer_delay[index] = index == 9 || index == 8 ? 0.0 : DELAY_MAX;
        4: writer_delay[index] = index == ENABLE ? 0.0 : DELAY_MAX;
        5: writer_delay[index] = index < 10 ? 60 * (9 - index) : index == ENABLE ? DELAY_MAX : DELAY_MAX / 2;
        default: writer_delay[index] = DELAY_STEP * ($unsigned($random(state)) % (DELAY_MAX / DELAY_STEP + 1));
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state           = seed;
    clk_write       = 1'b0;
    rst_writer_n    = 1'b1;
    register_rst_n  = '1;
    enable_next     = 1'b0;
    address_next    = '0;
    data_next       = '0;
    read_enable     = 1'b0;
    read_address    = '0;
    cases           = 0;
    failed_cases    = 0;
    landed          = 0;
    kept            = 0;
    torn            = 0;
    window_c1       = -1.0e9;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
    end

    // writer reset, released at an edge of its clock
    #(1.0);
    rst_writer_n   = 1'b0;
    register_rst_n = '0;
    #(RESET_LENGTH);
    #(RESTART);
    write_cycle();
    clk_write      = 1'b1;
    rst_writer_n   <= 1'b1;
    register_rst_n <= '1;
    #(WRITE_HALF);
    clk_write = 1'b0;
    #(WRITE_HALF);
    repeat (RUN_CYCLES) begin
      write_cycle();
    end

    // without a reset, C1 writes the last word to each SRAM of buffer 1
    run_case(1'b0, 0.0, 10'h2a5);
    run_case(1'b0, 0.0, 10'h35a);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      set_delays(pattern);
      for (int step = 0; step < OFFSETS; step++) begin
        target = 10'h200 | 10'((cases * 37 + 5) % WORDS);
        run_case(1'b1, OFFSET_LOW + step * OFFSET_STEP, target);
      end
    end

    $display("summary: memory, %0d cases (2 without a reset), %0d failed", cases, failed_cases);
    $display("summary: the buffer 1 word took the last data in %0d cases, kept its old data in %0d, took other data in %0d",
             landed, kept, torn);
    $display("failures by kind: a (buffer 0 word changed) %0d, b (buffer 0 enable near C1) %0d, c (write lost without a reset) %0d",
             kind_count[KIND_CHANGED], kind_count[KIND_WINDOW], kind_count[KIND_LOST]);
    if (failed_cases == 0 && cases == 2 + PATTERNS * OFFSETS) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish(0);
  end

  // watchdog
  initial begin
    #(5.0e7);
    $display("watchdog expired after %0d cases", cases);
    $display("FAIL");
    $finish(0);
  end

endmodule
