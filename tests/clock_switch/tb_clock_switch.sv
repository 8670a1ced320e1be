// ============================================================================
// tb_clock_switch.sv : random clock select writes against clk_core pulses
// ============================================================================
`timescale 1ns/100fs

// The host-side select register of the clock switch marks the start of each
// switch. The netlist keeps its RTL name, escaped after flattening, and the
// macro is used once, followed by a space that ends the escaped name.
`ifndef SELECT_TAKEN
`define SELECT_TAKEN dut.u_clock_switch.select_taken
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
`ifdef SDF
  localparam bit  PHASE_BOUND   = 1'b0;
  localparam real SOURCE_WINDOW = 1.0;
  localparam real HOST_DRIVE    = 8.0;
`else
  localparam bit  PHASE_BOUND   = 1'b1;
  localparam real SOURCE_WINDOW = 0.0;
  localparam real HOST_DRIVE    = 1.0;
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
  realtime core_rise;
  realtime core_fall;
  realtime shortest_high;
  realtime shortest_low;
  realtime longest_switch;
  realtime taken_time;
  int      core_source;
  int      short_phases;
  bit      switch_open;
  bit      taken_value;
  bit      item_ok;
  bit      core_started;

  initial begin
    wb_rise        = -1.0;
    nb_rise        = -1.0;
    wb_pin_rise    = -1.0;
    wb_pin_to_core = 0.0;
    shortest_high  = 1.0e9;
    shortest_low   = 1.0e9;
    longest_switch = 0.0;
    core_source    = -1;
    short_phases   = 0;
    switch_open    = 1'b0;
    item_ok        = 1'b1;
    core_started   = 1'b0;
  end

  always @(posedge clk_wb) begin
    wb_pin_rise = $realtime;
  end

  always @(posedge source_wb) begin
    wb_rise = $realtime;
  end

  always @(posedge source_nb) begin
    nb_rise = $realtime;
  end

  // the source that rose last, if within the window
  function automatic int source_of_rise();
    if ($realtime - wb_rise <= SOURCE_WINDOW && wb_rise >= nb_rise) begin
      return 0;
    end
    if ($realtime - nb_rise <= SOURCE_WINDOW) begin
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
    if (core_source < 0) begin
      if (measuring) begin
        $display("%0t: clk_core rises with neither source", $realtime);
        item_ok = 1'b0;
      end
    end
    if (measuring && switch_open && core_source == int'(taken_value)) begin
      switch_open = 1'b0;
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
    measuring = 1'b1;

    // Half of the requests start 0 to 10 cycles after the previous one
    // completes, which meets a switch in progress.
    select = 1'b0;
    for (int write = 0; write < WRITES; write++) begin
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

    // settled on the last value written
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
    if (value[0] !== select || value[8] !== 1'b0 || value[9] !== select || core_source != int'(select)) begin
      $display("CLOCK reads %h and clk_core carries source %0d, last written %0d", value, core_source, select);
      item_ok = 1'b0;
    end
    if (switches < SWITCHES_MIN) begin
      $display("only %0d switches", switches);
      item_ok = 1'b0;
    end
    close_item("final state");
    measuring = 1'b0;

    $display("FIGURE select_writes %0d", WRITES);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE shortest_high_ns %0.4f", shortest_high);
    $display("FIGURE shortest_low_ns %0.4f", shortest_low);
    $display("FIGURE longest_switch_nb_cycles %0.3f", longest_switch / NB_PERIOD);
    $display("FIGURE phases_under_limit %0d", short_phases);
    $display("FIGURE clk_wb_pin_to_clk_core_ns %0.4f", wb_pin_to_core);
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
