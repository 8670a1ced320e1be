// ============================================================================
// tmrx_demod_unit_tb.sv : tmrx_demod against model vectors, every cycle
// ============================================================================
`timescale 1ns/1ps
module tmrx_demod_unit_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] dc_i;
  logic [13:0] dc_q;
  logic        dc_valid;
  logic [31:0] dc_freq;
  logic        dc_freq_valid;
  logic [31:0] freq_base;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [15:0] loop_kii;
  logic        loop_close;
  logic        bb_select;
  logic [3:0]  lock_window;
  logic [15:0] lock_threshold;
  logic        apply_taken;
  logic        switch_guard = 1'b0;
  logic [15:0] bb_data;
  logic        bb_valid;
  logic        lock;
  logic [15:0] level;
  logic [15:0] phase_error_mean;
  logic [31:0] freq_word_status;

  tmrx_demod dut (.*);

  always #3.7035 clk = !clk;

  int          file;
  int          fields;
  int          row;
  int          errors;
  logic        reset_row;
  logic [31:0] expect_freq;
  logic        expect_freq_valid;
  logic [15:0] expect_bb_data;
  logic        expect_bb_valid;
  logic        expect_lock;
  logic [15:0] expect_level;
  logic [15:0] expect_mean;
  logic [31:0] expect_status;
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/tmrx_demod_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    row = 0;
    errors = 0;
    dc_i = '0;
    dc_q = '0;
    dc_valid = 1'b0;
    apply_taken = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(file, "%d %h %h %d %d %h %h %h %h %d %d %h %h %h %d %h %d %d %h %h %h\n",
                       reset_row, dc_i, dc_q, dc_valid, apply_taken, freq_base, loop_kp, loop_ki,
                       loop_kii, loop_close, bb_select, lock_window, lock_threshold, expect_freq,
                       expect_freq_valid, expect_bb_data, expect_bb_valid, expect_lock,
                       expect_level, expect_mean, expect_status);
      if (fields != 21) begin
        break;
      end

      // a reset row holds rst_n low across its edge
      rst_n = !reset_row;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      if (dc_freq !== expect_freq || dc_freq_valid !== expect_freq_valid ||
          bb_data !== expect_bb_data || bb_valid !== expect_bb_valid || lock !== expect_lock ||
          level !== expect_level || phase_error_mean !== expect_mean ||
          freq_word_status !== expect_status) begin
        if (errors < 10) begin
          $display("row %0d: dc_freq %h/%h valid %b/%b bb %h/%h %b/%b lock %b/%b level %h/%h mean %h/%h status %h/%h",
                   row, dc_freq, expect_freq, dc_freq_valid, expect_freq_valid, bb_data,
                   expect_bb_data, bb_valid, expect_bb_valid, lock, expect_lock, level,
                   expect_level, phase_error_mean, expect_mean, freq_word_status, expect_status);
        end
        errors++;
      end
      row++;
    end

    $display("%0d cycles, %0d mismatches", row, errors);
    if (errors == 0 && row > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
