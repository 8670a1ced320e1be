// ============================================================================
// tb_clock_switch.sv : random clock select writes against clk_core pulses
// ============================================================================
`timescale 1ns/100fs

// The host-side select register of the clock switch marks the start of each
// switch, and the two enable registers must never be high together. The
// netlist keeps their RTL names, escaped after flattening, and each macro is
// used once, followed by a space that ends the escaped name.
`ifndef SELECT_TAKEN
`define SELECT_TAKEN dut.u_clock_switch.select_taken
`endif
`ifndef ENABLE_WB
`define ENABLE_WB dut.u_clock_switch.enable_wb
`endif
`ifndef ENABLE_NB
`define ENABLE_NB dut.u_clock_switch.enable_nb
`endif

// With SDF set to a delay file of the top netlist, each clk_core rise is
// traced to the clock gate that passed it and the host inputs change at
// their input delay. Short phases are counted but do not fail, because
// duty-cycle distortion is left to the pulse-width checks of static timing.
`ifdef SDF
`define SOURCE_WB dut.\u_clock_switch.gated_wb
`define SOURCE_NB dut.\u_clock_switch.gated_nb
`else
`define SOURCE_WB clk_wb
`define SOURCE_NB clk_nb
`endif

module tb_clock_switch;

  localparam real WB_HALF      = 3.7035;
  localparam real NB_HALF      = 11.682;
  localparam real HOST_HALF    = 10.0;
  localparam real SCAN_HALF    = 20.0;
  localparam real NB_PERIOD    = 2.0 * NB_HALF;
  localparam real PHASE_LIMIT  = 3.7;
  localparam real SWITCH_LIMIT = 6.0 * NB_PERIOD;
  localparam real RESET_LENGTH = 400.0;
  localparam int  WRITES       = 600;
  localparam int  SWITCHES_MIN = 200;
  localparam real HOST_PERIOD  = 2.0 * HOST_HALF;

  // Host reset bounds. A switch to clk_wb takes at most 3 T_nb + 4 T_wb
  // (99.72 ns), and the control settles at most three cycles of the old
  // source and three clk_host cycles after the first pulse of the new one.
  // TOLERANCE covers the 10 ps register delays of the netlist run.
  localparam int  HOST_RESETS_IN_SWITCH_MIN = 20;
  localparam int  HOST_RESETS_SETTLING_MIN  = 10;
  localparam int  HOST_RESETS_HELD_MIN      = 5;
  localparam real SWITCH_TO_WB_WORST        = 3.0 * NB_PERIOD + 8.0 * WB_HALF;
  localparam real SETTLE_AFTER_TO_NB        = 6.0 * WB_HALF + 3.0 * HOST_PERIOD;
  localparam real SETTLE_AFTER_TO_WB        = 3.0 * NB_PERIOD + 3.0 * HOST_PERIOD;
  localparam real TOLERANCE                 = 0.1;
`ifdef SDF
  localparam bit  PHASE_BOUND   = 1'b0;
  localparam bit  GATE_TRACE    = 1'b1;
  localparam real HOST_DRIVE    = 8.0;
  localparam real RESET_GUARD   = 4.0;
`else
  localparam bit  PHASE_BOUND   = 1'b1;
  localparam bit  GATE_TRACE    = 1'b0;
  localparam real HOST_DRIVE    = 1.0;
  localparam real RESET_GUARD   = 0.002;
`endif

  localparam logic [11:0] ADDRESS_CLOCK = 12'h003;

  logic        clk_wb;
  logic        clk_nb;
  logic        clk_host;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_host_n;
  logic [13:0] dc_i;
  logic [13:0] dc_q;
  logic        dc_valid;
  logic [31:0] dc_freq;
  logic        dc_freq_valid;
  logic [31:0] frm_data;
  logic [1:0]  frm_channel;
  logic        frm_sof;
  logic        frm_valid;
  logic        frm_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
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

  wire select_taken = `SELECT_TAKEN ;
  wire enable_wb    = `ENABLE_WB ;
  wire enable_nb    = `ENABLE_NB ;
  wire source_wb    = `SOURCE_WB ;
  wire source_nb    = `SOURCE_NB ;

`ifdef SDF
  initial begin
    $sdf_annotate(`SDF, dut);
  end
`endif

  int  seed;
  int  state;
  int  passed;
  int  failed;
  int  switches;
  bit  measuring;

  // host resets
  int      host_resets;
  int      host_resets_in_switch;
  int      host_resets_settling;
  int      host_resets_held;
  int      host_resets_to_wb;
  int      host_reset_errors;
  int      reg_acks_in_reset;
  realtime host_reset_start;
  realtime longest_reset_to_wb;
  realtime longest_settled_reset_to_wb;
  bit      host_reset_low;
  bit      host_reset_busy;
  bit      host_pulses_on;
  bit      select_expected;
  bit      select_held;
  bit      select_at_ack;
  event    select_held_written;

  initial begin
    host_resets                 = 0;
    host_resets_in_switch       = 0;
    host_resets_settling        = 0;
    host_resets_held            = 0;
    host_resets_to_wb           = 0;
    host_reset_errors           = 0;
    reg_acks_in_reset           = 0;
    host_reset_start            = 0.0;
    longest_reset_to_wb         = 0.0;
    longest_settled_reset_to_wb = 0.0;
    host_reset_low              = 1'b0;
    host_reset_busy             = 1'b0;
    host_pulses_on              = 1'b0;
    select_expected             = 1'b0;
    select_held                 = 1'b0;
    select_at_ack               = 1'b0;
  end

  function automatic int random_below(input int limit);
    return $unsigned($random(state)) % limit;
  endfunction

  // ==========================================================================
  // Source clocks at random phases
  // ==========================================================================

  real wb_start;
  real nb_start;
  real host_start;
  real scan_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state      = seed;
    wb_start   = random_below(7407) / 1000.0;
    nb_start   = random_below(23364) / 1000.0;
    host_start = random_below(20000) / 1000.0;
    scan_start = random_below(40000) / 1000.0;
    $display("seed %0d, first edges at %0.3f (clk_wb) %0.3f (clk_nb) %0.3f (clk_host) ns",
             seed, wb_start, nb_start, host_start);
  end

  initial begin
    clk_wb = 1'b0;
    #(wb_start);
    forever begin
      clk_wb = 1'b1;
      #(WB_HALF);
      clk_wb = 1'b0;
      #(WB_HALF);
    end
  end

  initial begin
    clk_nb = 1'b0;
    #(nb_start);
    forever begin
      clk_nb = 1'b1;
      #(NB_HALF);
      clk_nb = 1'b0;
      #(NB_HALF);
    end
  end

  initial begin
    clk_host = 1'b0;
    #(host_start);
    forever begin
      clk_host = 1'b1;
      #(HOST_HALF);
      clk_host = 1'b0;
      #(HOST_HALF);
    end
  end

  // clk_scan keeps running, as it may in functional operation
  initial begin
    clk_scan = 1'b0;
    #(scan_start);
    forever begin
      clk_scan = 1'b1;
      #(SCAN_HALF);
      clk_scan = 1'b0;
      #(SCAN_HALF);
    end
  end

  // ==========================================================================
  // clk_core phases and sources
  // ==========================================================================

  realtime wb_rise;
  realtime nb_rise;
  realtime wb_pin_rise;
  realtime wb_pin_to_core;
  realtime source_to_core;
  realtime core_rise;
  realtime core_fall;
  realtime shortest_high;
  realtime shortest_low;
  realtime longest_switch;
  realtime taken_time;
  realtime done_time;
  realtime settle_time;
  int      core_source;
  int      short_phases;
  bit      switch_open;
  bit      taken_value;
  bit      item_ok;
  bit      core_started;
  bit      wb_since_core;
  bit      nb_since_core;

  initial begin
    wb_rise        = -1.0;
    nb_rise        = -1.0;
    wb_pin_rise    = -1.0;
    wb_pin_to_core = 0.0;
    source_to_core = 0.0;
    shortest_high  = 1.0e9;
    shortest_low   = 1.0e9;
    longest_switch = 0.0;
    done_time      = 0.0;
    settle_time    = 0.0;
    core_source    = -1;
    short_phases   = 0;
    switch_open    = 1'b0;
    item_ok        = 1'b1;
    core_started   = 1'b0;
    wb_since_core  = 1'b0;
    nb_since_core  = 1'b0;
  end

  always @(posedge clk_wb) begin
    wb_pin_rise = $realtime;
  end

  always @(posedge source_wb) begin
    wb_rise       = $realtime;
    wb_since_core = 1'b1;
  end

  always @(posedge source_nb) begin
    nb_rise       = $realtime;
    nb_since_core = 1'b1;
  end

  // At zero delay clk_core rises in the time step of its source. In the
  // timed run a gate output needs about 1.1 ns through the OR, the scan mux
  // and the trunk buffers to reach clk_core, so the rise is traced to the one
  // gate output that rose since the last rise, whatever that delay is.
  function automatic int source_of_rise();
    if (GATE_TRACE) begin
      if (wb_since_core == nb_since_core) begin
        return -1;
      end
      return int'(nb_since_core);
    end
    if ($realtime == wb_rise && wb_rise >= nb_rise) begin
      return 0;
    end
    if ($realtime == nb_rise) begin
      return 1;
    end
    return -1;
  endfunction

  task automatic short_phase(input string level, input realtime length);
    short_phases++;
    if (PHASE_BOUND) begin
      $display("%0t: clk_core %s for %0.3f ns", $realtime, level, length);
      item_ok = 1'b0;
    end
  endtask

  task automatic close_item(input string what);
    if (item_ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
    item_ok = 1'b1;
  endtask

  // each switch is one item, from its take to the next take
  always @(select_taken) begin
    if (measuring) begin
      if (switch_open) begin
        $display("%0t: select taken again before the switch to %0d completed", $realtime, taken_value);
        item_ok = 1'b0;
      end
      if (host_reset_low && select_taken === 1'b1 && $realtime > host_reset_start) begin
        $display("%0t: clk_nb taken while rst_host_n is low", $realtime);
        host_reset_errors++;
      end
      if (select_taken === select_expected) begin
        select_held = 1'b0;
      end
      if (switches > 0) begin
        close_item($sformatf("switch %0d", switches));
      end
      switches++;
      switch_open = 1'b1;
      taken_value = select_taken;
      taken_time  = $realtime;
    end
  end

  always @(posedge dut.clk_core) begin
    // source edges settle first at the same time step
    #0;
    if (measuring && core_started) begin
      if ($realtime - core_fall < shortest_low) begin
        shortest_low = $realtime - core_fall;
      end
      if ($realtime - core_fall < PHASE_LIMIT) begin
        short_phase("low", $realtime - core_fall);
      end
    end
    core_rise    = $realtime;
    core_started = 1'b1;
    core_source  = source_of_rise();
    if (core_source == 0) begin
      wb_pin_to_core = $realtime - wb_pin_rise;
    end
    if (core_source == 0 && $realtime - wb_rise > source_to_core) begin
      source_to_core = $realtime - wb_rise;
    end
    if (core_source == 1 && $realtime - nb_rise > source_to_core) begin
      source_to_core = $realtime - nb_rise;
    end
    if (core_source < 0) begin
      if (measuring) begin
        $display("%0t: clk_core rises with %s source", $realtime,
                 GATE_TRACE && wb_since_core ? "more than one" : "neither");
        item_ok = 1'b0;
      end
    end
    wb_since_core = 1'b0;
    nb_since_core = 1'b0;
    if (measuring && switch_open && core_source == int'(taken_value)) begin
      switch_open = 1'b0;
      done_time   = $realtime;
      settle_time = $realtime + (taken_value ? SETTLE_AFTER_TO_NB : SETTLE_AFTER_TO_WB);
      if ($realtime - taken_time > longest_switch) begin
        longest_switch = $realtime - taken_time;
      end
      if ($realtime - taken_time > SWITCH_LIMIT) begin
        $display("%0t: switch to %0d took %0.2f clk_nb cycles", $realtime, taken_value,
                 ($realtime - taken_time) / NB_PERIOD);
        item_ok = 1'b0;
      end
    end
  end

  always @(negedge dut.clk_core) begin
    core_fall = $realtime;
    if (measuring) begin
      if ($realtime - core_rise < shortest_high) begin
        shortest_high = $realtime - core_rise;
      end
      if ($realtime - core_rise < PHASE_LIMIT) begin
        short_phase("high", $realtime - core_rise);
      end
    end
  end

  // a switch still open one limit after its take has failed
  always @(posedge clk_host) begin
    if (measuring && switch_open && ($realtime - taken_time > SWITCH_LIMIT + NB_PERIOD)) begin
      $display("%0t: switch to %0d has not completed", $realtime, taken_value);
      item_ok     = 1'b0;
      switch_open = 1'b0;
      settle_time = $realtime;
    end
  end

  // Both enables high at once, checked at every change over the whole run.
  // No legal sequence changes them at the same time step, so no filter is
  // applied.
  int both_enabled;

  initial begin
    both_enabled = 0;
  end

  always @(enable_wb or enable_nb) begin
    if (enable_wb === 1'b1 && enable_nb === 1'b1) begin
      both_enabled++;
      $display("%0t: enable_wb and enable_nb both high", $realtime);
      if (measuring) begin
        item_ok = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host resets
  // ==========================================================================

  // A host reset clears CLOCK.SELECT. The control must finish a switch in
  // progress, take 0 at the first clk_host edge at which it is settled and
  // reach clk_wb within SWITCH_TO_WB_WORST. The minimum reset length covers
  // all three, so no write can come between.
  always @(posedge clk_host) begin
    if (measuring && !rst_host_n && reg_ack !== 1'b0) begin
      $display("%0t: reg_ack is %b while rst_host_n is low", $realtime, reg_ack);
      reg_acks_in_reset++;
    end
  end

  task automatic check_host_reset(input realtime start);
    bit      in_switch;
    bit      settled;
    realtime deadline;

    // a take at the reset's own time step belongs before it
    #(0.0001);
    in_switch = switch_open;
    settled   = !switch_open && $realtime >= settle_time;
    host_resets_in_switch += int'(in_switch);
    host_resets_settling  += int'(!in_switch && !settled);

    // switch in progress
    if (switch_open) begin
      wait (!switch_open);
    end

    // select 0 taken
    if (select_taken === 1'b1) begin
      deadline = start + HOST_PERIOD;
      if (settle_time > deadline) begin
        deadline = settle_time;
      end
      deadline += TOLERANCE;
      if (deadline > $realtime) begin
        #(deadline - $realtime);
      end
      if (select_taken !== 1'b0) begin
        $display("%0t: CLOCK.SELECT cleared by the host reset at %0t is not taken", $realtime, start);
        host_reset_errors++;
      end
    end

    // on clk_wb
    if (switch_open) begin
      deadline = taken_time + SWITCH_TO_WB_WORST + TOLERANCE;
      if (deadline > $realtime) begin
        #(deadline - $realtime);
      end
    end
    if (switch_open || taken_value !== 1'b0 || core_source != 0) begin
      $display("%0t: clk_core not on clk_wb after the host reset at %0t", $realtime, start);
      host_reset_errors++;
    end else if (done_time > start) begin
      host_resets_to_wb++;
      if (done_time - start > longest_reset_to_wb) begin
        longest_reset_to_wb = done_time - start;
      end
      if (settled && done_time - start > longest_settled_reset_to_wb) begin
        longest_settled_reset_to_wb = done_time - start;
      end
    end
  endtask

  // A quarter of the pulses start at random times, half 0 to 160 ns after a
  // take, which covers each step of the switch and of its settling, and a
  // quarter 0 to 60 ns after a write that the interlock holds. None starts
  // within RESET_GUARD of a clk_host rise, where the test could see a reg_ack
  // that the reset has already undone.
  task automatic host_reset();
    realtime length;
    realtime phase;

    phase = $realtime - host_start - HOST_PERIOD * $floor(($realtime - host_start) / HOST_PERIOD);
    if (phase < RESET_GUARD) begin
      #(RESET_GUARD - phase + 0.0005);
    end else if (phase > HOST_PERIOD - RESET_GUARD) begin
      #(HOST_PERIOD - phase + RESET_GUARD + 0.0005);
    end
    length = RESET_LENGTH + random_below(200000) / 1000.0;

    host_resets++;
    host_resets_held += int'(select_held);
    host_reset_start  = $realtime;
    host_reset_low    = 1'b1;
    rst_host_n        = 1'b0;
    select_expected   = 1'b0;
    select_held       = 1'b0;
    fork
      #(length);
      check_host_reset(host_reset_start);
    join
    rst_host_n     = 1'b1;
    host_reset_low = 1'b0;
  endtask

  initial begin
    int mode;

    wait (measuring);
    forever begin
      #(300.0 + random_below(2000000) / 1000.0);
      mode = random_below(4);
      if (mode == 1 || mode == 2) begin
        @(select_taken);
        #(random_below(160000) / 1000.0);
      end else if (mode == 3) begin
        @(select_held_written);
        #(random_below(60000) / 1000.0);
      end
      if (!host_pulses_on) begin
        break;
      end
      host_reset_busy = 1'b1;
      host_reset();
      host_reset_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
`ifdef SDF
    @(posedge clk_host);
    #(HOST_DRIVE);
`endif
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (!reg_ack && cycles < 1000);
    value = reg_rdata;
    if (reg_ack && write && address == ADDRESS_CLOCK) begin
      select_expected = data[0];
      select_held     = select_taken !== data[0];
      if (select_held) begin
        -> select_held_written;
      end
    end
    select_at_ack = select_expected;
    if (!reg_ack) begin
      $display("%0t: no reg_ack for address %h", $realtime, address);
      item_ok = 1'b0;
    end
    #(HOST_DRIVE);
    reg_req = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  bit          select;
  int          gap;
  int          resets_read;
  int          reads_after_reset;

  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    dc_i       = '0;
    dc_q       = '0;
    dc_valid   = 1'b0;
    frm_ready  = 1'b1;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    passed     = 0;
    failed     = 0;
    switches   = 0;
    measuring  = 1'b0;

    resets_read       = 0;
    reads_after_reset = 0;

    // resets at their minimum length, released apart
    #(RESET_LENGTH + 30.0);
    #(random_below(20000) / 1000.0);
    rst_core_n = 1'b1;
    #(random_below(20000) / 1000.0);
    rst_host_n = 1'b1;
    repeat (20) begin
      @(posedge clk_host);
    end
    #1;
    host_pulses_on = 1'b1;
    measuring      = 1'b1;

    // Half of the requests start 0 to 10 cycles after the previous one
    // completes, which meets a switch in progress.
    select = 1'b0;
    for (int write = 0; write < WRITES; write++) begin

      // CLOCK.SELECT after a host reset
      if (host_resets != resets_read && rst_host_n) begin
        resets_read = host_resets;
        access(1'b0, ADDRESS_CLOCK, '0, value);
        reads_after_reset++;
        if (value[0] !== select_at_ack) begin
          $display("%0t: CLOCK.SELECT reads %b after a host reset, expected %b", $realtime, value[0],
                   select_at_ack);
          host_reset_errors++;
        end
      end

      select = random_below(2);
      access(1'b1, ADDRESS_CLOCK, {31'd0, select}, value);
      if (random_below(2) == 0) begin
        gap = random_below(11);
      end else begin
        gap = 11 + random_below(50);
      end
      repeat (gap) begin
        @(posedge clk_host);
      end
      #(random_below(19000) / 1000.0 + 0.5003);
    end

    // settled on the last value written, or 0 after a later host reset
    host_pulses_on = 1'b0;
    wait (!host_reset_busy);
    repeat (40) begin
      @(posedge clk_host);
    end
    #1;
    if (switch_open) begin
      $display("last switch to %0d not completed", taken_value);
      item_ok = 1'b0;
    end
    close_item($sformatf("switch %0d", switches));
    access(1'b0, ADDRESS_CLOCK, '0, value);
    if (value[0] !== select_expected || value[8] !== 1'b0 || value[9] !== select_expected ||
        core_source != int'(select_expected)) begin
      $display("CLOCK reads %h and clk_core carries source %0d, expected %0d", value, core_source, select_expected);
      item_ok = 1'b0;
    end
    if (switches < SWITCHES_MIN) begin
      $display("only %0d switches", switches);
      item_ok = 1'b0;
    end
    close_item("final state");
    if (both_enabled != 0) begin
      $display("enable_wb and enable_nb were high together %0d times", both_enabled);
      item_ok = 1'b0;
    end
    close_item("enables");
    if (host_reset_errors != 0 || reg_acks_in_reset != 0) begin
      $display("%0d host reset checks failed, %0d reg_ack in reset", host_reset_errors, reg_acks_in_reset);
      item_ok = 1'b0;
    end
    if (host_resets_in_switch < HOST_RESETS_IN_SWITCH_MIN) begin
      $display("only %0d host resets met a switch in progress", host_resets_in_switch);
      item_ok = 1'b0;
    end
    if (host_resets_settling < HOST_RESETS_SETTLING_MIN) begin
      $display("only %0d host resets met the control settling", host_resets_settling);
      item_ok = 1'b0;
    end
    if (host_resets_held < HOST_RESETS_HELD_MIN) begin
      $display("only %0d host resets met a held select", host_resets_held);
      item_ok = 1'b0;
    end
    close_item("host resets");
    measuring = 1'b0;

    $display("FIGURE select_writes %0d", WRITES);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE shortest_high_ns %0.4f", shortest_high);
    $display("FIGURE shortest_low_ns %0.4f", shortest_low);
    $display("FIGURE longest_switch_nb_cycles %0.3f", longest_switch / NB_PERIOD);
    $display("FIGURE phases_under_limit %0d", short_phases);
    $display("FIGURE clk_wb_pin_to_clk_core_ns %0.4f", wb_pin_to_core);
    $display("FIGURE longest_source_to_clk_core_ns %0.4f", source_to_core);
    $display("FIGURE both_enables_high %0d", both_enabled);
    $display("FIGURE host_resets %0d", host_resets);
    $display("FIGURE host_resets_in_switch %0d", host_resets_in_switch);
    $display("FIGURE host_resets_settling %0d", host_resets_settling);
    $display("FIGURE host_resets_held_select %0d", host_resets_held);
    $display("FIGURE host_resets_to_wb %0d", host_resets_to_wb);
    $display("FIGURE longest_host_reset_to_wb_ns %0.3f", longest_reset_to_wb);
    $display("FIGURE longest_settled_host_reset_to_wb_ns %0.3f", longest_settled_reset_to_wb);
    $display("FIGURE clock_reads_after_host_reset %0d", reads_after_reset);
    $display("FIGURE host_reset_errors %0d", host_reset_errors + reg_acks_in_reset);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
