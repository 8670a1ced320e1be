// ============================================================================
// tb_snapshot_race.sv : core reset against the last clk_core edge, snapshot
// ============================================================================
`timescale 1ns/100fs

// The core reset is asserted between two clk_core edges. The clock gates let
// the pulse that has begun run to its end (section 4.2 of the Clocking
// document), so one more edge (C1) reaches the sinks after the tree's
// insertion delay, and it can find the toggles and some status registers
// already cleared while held, which is outside the core reset, still loads.
// clk_core then stops until the reset ends. Each case sets C1 against the fall of the snapshot's
// rst_core_n and against the clear of each half of the status source, with
// a host load on its way or without one. Every case checks that:
//   a. each status_host load is a status word that the source held whole at
//      an edge outside its reset
//   b. a load on its way completes with the capture taken at C0
//   c. held does not change while a host load of it is on its way
//   d. the snapshot is renewed after the reset ends

module tb_snapshot_race;

  localparam real CORE_HALF    = 3.7035;
  localparam real CORE_PERIOD  = 2.0 * CORE_HALF;
  localparam real HOST_HALF    = 10.0;
  localparam real HOST_PERIOD  = 2.0 * HOST_HALF;
  localparam real SETTLE       = 0.01;
  localparam real RESET_LENGTH = 400.0;
  localparam int  RUN_CYCLES   = 270;

  // rst_core_n falls CORE_CLEAR after the raw reset, through the core reset
  // synchronizer's clear
  localparam real CORE_CLEAR = 1.0;

  // Raw reset release to the first clk_core edge: four clk_wb edges and the
  // insertion delay, plus up to one clk_core cycle that varies by case.
  localparam real RESTART = 3.0 * CORE_PERIOD + 4.7;

  // C1 against the fall of rst_core_n, at odd multiples of 50 ps so that no
  // edge meets a reset in the same time step
  localparam int  OFFSETS     = 20;
  localparam real OFFSET_LOW  = -0.95;
  localparam real OFFSET_STEP = 0.1;

  // clear of each source half against the fall of rst_core_n
  localparam int  SKEWS     = 7;
  localparam real SKEW_LOW  = -0.6;
  localparam real SKEW_STEP = 0.2;

  // host edge after C0, or after C1 without a load on its way
  localparam real PHASE_LOW  = 0.3;
  localparam real PHASE_SPAN = 4.8;

  localparam int KIND_MIX     = 0;
  localparam int KIND_LOAD    = 1;
  localparam int KIND_HELD    = 2;
  localparam int KIND_RESTART = 3;
  localparam int KIND_SETUP   = 4;
  localparam int KINDS        = 5;

  logic        clk_core;
  logic        clk_host;
  logic        core_reset_raw_n;
  logic        rst_core_n;
  logic        rst_host_n;
  logic        rst_host_seen_n;
  logic        rst_core_seen_n;
  logic        source_high_rst_n;
  logic        source_low_rst_n;
  logic [15:0] count_high;
  logic [15:0] count_low;
  logic [31:0] status_core;
  logic [31:0] status_host;

  // ==========================================================================
  // Status source and design
  // ==========================================================================

  // The halves count at different rates, so a word made of two captures, or
  // of a capture and a cleared half, was never held whole.
  always_ff @(posedge clk_core or negedge source_high_rst_n) begin
    if (!source_high_rst_n) begin
      count_high <= '0;
    end else begin
      count_high <= count_high + 16'd1;
    end
  end

  always_ff @(posedge clk_core or negedge source_low_rst_n) begin
    if (!source_low_rst_n) begin
      count_low <= '0;
    end else begin
      count_low <= count_low + 16'h9e37;
    end
  end

  assign status_core = {count_high, count_low};

  // core reset seen on clk_host, as in the top
  tmrx_sync u_reset_core_seen (
    .clk   (clk_host),
    .rst_n (1'b1),
    .d     (core_reset_raw_n),
    .q     (rst_core_seen_n)
  );

  tmrx_status_snapshot #(
    .WIDTH (32)
  ) dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_host_seen_n (rst_host_seen_n),
    .status_core     (status_core),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .rst_core_seen_n (rst_core_seen_n),
    .status_host     (status_host)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime host_rise;

  initial begin
    clk_host  = 1'b0;
    host_rise = 0.0;
    #(3.1);
    forever begin
      clk_host = 1'b1;
      #(HOST_HALF);
      clk_host = 1'b0;
      #(HOST_HALF);
    end
  end

  always @(posedge clk_host) begin
    host_rise = $realtime;
  end

  // clk_core at the sinks, driven by the sequence
  task automatic core_cycle();
    clk_core = 1'b1;
    #(CORE_HALF);
    clk_core = 1'b0;
    #(CORE_HALF);
  endtask

  // ==========================================================================
  // Case record
  // ==========================================================================

  int    cases;
  int    failed_cases;
  int    torn_held;
  int    kind_count [KINDS];
  bit    case_kind  [KINDS];
  string case_text;

  task automatic note(input int kind, input string text);
    if (!case_kind[kind]) begin
      case_text = {case_text, "; ", text};
    end
    case_kind[kind] = 1'b1;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Status words held whole at an edge outside the source reset. Both halves
  // leave reset at one edge and count together, so each high half comes with
  // one low half only, and the set is kept by the high half.
  bit          clean_seen [0:65535];
  logic [15:0] clean_low  [0:65535];
  int          clean_conflicts;

  always @(posedge clk_core) begin
    if (source_high_rst_n && source_low_rst_n) begin
      if (clean_seen[count_high] && clean_low[count_high] !== count_low) begin
        clean_conflicts++;
      end
      clean_seen[count_high] = 1'b1;
      clean_low[count_high]  = count_low;
    end
  end

  function automatic bit clean(input logic [31:0] word);
    return clean_seen[word[31:16]] && clean_low[word[31:16]] === word[15:0];
  endfunction

  // host loads of this case
  logic [31:0] load_value [$];
  realtime     load_time  [$];
  bit          pending;

  always @(posedge clk_host) begin
    if (rst_host_n && dut.load) begin
      pending = 1'b0;
      #(SETTLE);
      load_value.push_back(status_host);
      load_time.push_back($realtime);
    end
  end

  // A toggle at a clk_core edge starts a host load. The load is on its way
  // until the host side takes it or its handshake reset drops it.
  logic [31:0] held_before;
  logic        toggle_before;
  logic        handshake_before;
  bit          pending_before;

  always @(posedge clk_core) begin
    held_before      = dut.held;
    toggle_before    = dut.capture_toggle;
    handshake_before = dut.core_handshake_rst_n;
    pending_before   = pending;
    #(SETTLE);
    if (pending_before && dut.held !== held_before) begin
      note(KIND_HELD, $sformatf("c: held changed from %08h to %08h under a host load", held_before, dut.held));
    end
    if (handshake_before && dut.capture_toggle !== toggle_before) begin
      pending = 1'b1;
    end
  end

  always @(negedge dut.host_handshake_rst_n) begin
    pending = 1'b0;
  end

  // ==========================================================================
  // One case
  // ==========================================================================

  // With a load on its way, C0 toggles capture_toggle and the host edge that
  // follows C0 takes it into the first synchronizer flop before the raw
  // reset falls, so the host side loads it before the core reset is seen
  // there. Without one, the host side has loaded the last capture and C1 is
  // the edge of the next capture. capture is read in the low phase, where it
  // tells whether the next edge captures. The low phase before that edge is
  // stretched by up to one clk_host cycle to set the host phase, as a clock
  // switch may do.
  task automatic run_case(input bit on_way, input real offset, input real skew_high,
                          input real skew_low, input real phase, input real restart);
    realtime     now;
    realtime     edge_time;
    realtime     c1;
    realtime     t0;
    realtime     release_time;
    logic [31:0] captured;
    logic [31:0] held_after;
    int          first_load;
    bit          restarted;
    string       timing;

    case_text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      case_kind[kind] = 1'b0;
    end
    load_value.delete();
    load_time.delete();
    captured   = 'x;
    first_load = 0;

    // low phase before C0 or C1
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(SETTLE);
      if (dut.capture === 1'b1) begin
        break;
      end
      #(CORE_HALF - SETTLE);
    end
    now       = $realtime;
    edge_time = host_rise + HOST_PERIOD - phase;
    while (edge_time < now + CORE_HALF - SETTLE) begin
      edge_time += HOST_PERIOD;
    end
    c1 = on_way ? edge_time + CORE_PERIOD : edge_time;
    t0 = c1 - offset - CORE_CLEAR;

    // C0, C1 and the reset
    fork
      begin
        #(t0 - now);
        if (on_way != (pending && dut.u_capture_sync.stage_1 === dut.capture_toggle
                       && dut.u_capture_sync.stage_2 !== dut.capture_toggle)) begin
          note(KIND_SETUP, "setup: handshake not in the state of the case at the reset");
        end
        core_reset_raw_n = 1'b0;
      end
      begin
        #(t0 + CORE_CLEAR - now);
        rst_core_n = 1'b0;
      end
      begin
        #(t0 + CORE_CLEAR + skew_high - now);
        source_high_rst_n = 1'b0;
      end
      begin
        #(t0 + CORE_CLEAR + skew_low - now);
        source_low_rst_n = 1'b0;
      end
      begin
        #(edge_time - now);
        if (on_way) begin
          clk_core = 1'b1;
          #(SETTLE);
          captured   = dut.held;
          first_load = load_value.size();
          #(CORE_HALF - SETTLE);
          clk_core = 1'b0;
          #(CORE_HALF);
        end
        clk_core = 1'b1;
        #(SETTLE);
        held_after = dut.held;
        #(CORE_HALF - SETTLE);
        clk_core = 1'b0;
      end
    join

    // clk_core restarts after the raw reset ends, and the core side is
    // released at its second edge
    #(t0 + RESET_LENGTH - $realtime);
    core_reset_raw_n = 1'b1;
    #(restart);
    core_cycle();
    clk_core          = 1'b1;
    rst_core_n        <= 1'b1;
    source_high_rst_n <= 1'b1;
    source_low_rst_n  <= 1'b1;
    release_time      = $realtime;
    #(CORE_HALF);
    clk_core = 1'b0;
    #(CORE_HALF);
    repeat (RUN_CYCLES) begin
      core_cycle();
    end

    // checks
    torn_held += int'(!clean(held_after));
    foreach (load_value[index]) begin
      if (!clean(load_value[index])) begin
        note(KIND_MIX, $sformatf("a: status_host took %08h at %0.3f ns, expected a word held whole",
                                 load_value[index], load_time[index]));
      end
    end
    if (on_way) begin
      if (first_load >= load_value.size() || load_time[first_load] > release_time) begin
        note(KIND_LOAD, $sformatf("b: load of %08h (capture at C0) dropped", captured));
      end else if (load_value[first_load] !== captured) begin
        note(KIND_LOAD, $sformatf("b: status_host took %08h, expected %08h (capture at C0)",
                                  load_value[first_load], captured));
      end
    end
    restarted = 1'b0;
    foreach (load_time[index]) begin
      if (load_time[index] > release_time) begin
        restarted = 1'b1;
      end
    end
    if (!restarted) begin
      note(KIND_RESTART, "d: no status_host load after the reset");
    end

    cases++;
    if (case_text != "") begin
      failed_cases++;
      for (int kind = 0; kind < KINDS; kind++) begin
        kind_count[kind] += int'(case_kind[kind]);
      end
      timing = $sformatf("%s, C1 %+0.2f ns from rst_core_n fall, status[31:16] cleared at %+0.2f ns, status[15:0] at %+0.2f ns, host edge %s + %0.2f ns",
                         on_way ? "load on its way" : "no load", offset, skew_high, skew_low, on_way ? "C0" : "C1",
                         phase);
      $display("case %0d (%s)%s", cases, timing, case_text);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real offset;
  real skew_high;
  real skew_low;
  real phase;
  real restart;
  int  index;

  initial begin
    clk_core          = 1'b0;
    core_reset_raw_n  = 1'b1;
    rst_core_n        = 1'b1;
    rst_host_n        = 1'b1;
    rst_host_seen_n   = 1'b1;
    source_high_rst_n = 1'b1;
    source_low_rst_n  = 1'b1;
    pending           = 1'b0;
    clean_conflicts   = 0;
    cases             = 0;
    failed_cases      = 0;
    torn_held         = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
    end

    // host reset and core reset, seen on both sides
    #(1.0);
    core_reset_raw_n  = 1'b0;
    rst_core_n        = 1'b0;
    rst_host_n        = 1'b0;
    rst_host_seen_n   = 1'b0;
    source_high_rst_n = 1'b0;
    source_low_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_reset_raw_n = 1'b1;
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
        clk_core          = 1'b1;
        rst_core_n        <= 1'b1;
        rst_host_seen_n   <= 1'b1;
        source_high_rst_n <= 1'b1;
        source_low_rst_n  <= 1'b1;
        #(CORE_HALF);
        clk_core = 1'b0;
        #(CORE_HALF);
      end
    join
    repeat (RUN_CYCLES) begin
      core_cycle();
    end

    // cases
    index = 0;
    for (int on_way = 1; on_way >= 0; on_way--) begin
      for (int high = 0; high < SKEWS; high++) begin
        for (int low = 0; low < SKEWS; low++) begin
          for (int step = 0; step < OFFSETS; step++) begin
            offset    = OFFSET_LOW + step * OFFSET_STEP;
            skew_high = SKEW_LOW + high * SKEW_STEP;
            skew_low  = SKEW_LOW + low * SKEW_STEP;
            phase     = PHASE_LOW + PHASE_SPAN * ((index * 618) % 1000) / 1000.0;
            restart   = RESTART + CORE_PERIOD * ((index * 382) % 1000) / 1000.0;
            run_case(on_way, offset, skew_high, skew_low, phase, restart);
            index++;
          end
        end
      end
    end

    $display("summary: snapshot, %0d cases (%0d with a load on its way), %0d failed", cases,
             cases / 2, failed_cases);
    $display("summary: held took a word not held whole at C1 in %0d cases", torn_held);
    $display("failures by kind: a (word not held whole) %0d, b (load on its way) %0d, c (held under a load) %0d, d (no load after the reset) %0d, setup %0d",
             kind_count[KIND_MIX], kind_count[KIND_LOAD], kind_count[KIND_HELD], kind_count[KIND_RESTART],
             kind_count[KIND_SETUP]);
    if (clean_conflicts != 0) begin
      $display("status source held two low halves with one high half %0d times", clean_conflicts);
    end
    if (failed_cases == 0 && clean_conflicts == 0 && cases == 2 * SKEWS * SKEWS * OFFSETS) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish(0);
  end

  // watchdog
  initial begin
    #(20.0e6);
    $display("watchdog expired after %0d cases", cases);
    $display("FAIL");
    $finish(0);
  end

endmodule
