// ============================================================================
// tmrx_buffer_ownership.sv : full and busy handshake of one frame buffer
// ============================================================================
module tmrx_buffer_ownership (
  // write side
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_writer_n,
  input  logic       complete,
  input  logic [8:0] complete_last_word,
  input  logic       other_waiting,
  output logic       free,
  output logic       waiting,
  output logic [8:0] last_word,

  // read side
  input  logic       clk_host,
  input  logic       rst_host_n,
  input  logic       read_done,
  output logic       taken,
  output logic       full_host,
  output logic       busy
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  // rst_core_n is the host reset synchronized to clk_core. A core reset alone
  // must leave this handshake untouched, so that a frame already handed over
  // is still read out and the writer never reuses a buffer under the reader.
  logic written;
  logic full;
  logic busy_core;
  logic raise;

  tmrx_sync u_busy_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (busy),
    .q     (busy_core)
  );

  // a frame is handed over only after the other buffer's frame was taken
  assign raise = written && !other_waiting;

  // Complete frame and its length. rst_writer_n clears complete and the
  // write address between two edges, so that an edge could take a length
  // that is part old and part cleared. The load also takes rst_writer_n,
  // so that the writer's reset can only turn it off and the frame is
  // discarded.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written   <= 1'b0;
      last_word <= 9'd0;
    end else if (complete && rst_writer_n) begin
      written   <= 1'b1;
      last_word <= complete_last_word;
    end else if (raise) begin
      written   <= 1'b0;
    end
  end

  // full level
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      full <= 1'b0;
    end else if (raise) begin
      full <= 1'b1;
    end else if (busy_core) begin
      full <= 1'b0;
    end
  end

  assign waiting = full && !busy_core;
  assign free    = !written && !full && !busy_core;

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic done;

  tmrx_sync u_full_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (full),
    .q     (full_host)
  );

  assign taken = full_host && !busy;

  // busy level
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      busy <= 1'b0;
    end else if (taken) begin
      busy <= 1'b1;
    end else if (done && !full_host) begin
      busy <= 1'b0;
    end
  end

  // readout finished, waiting for full to fall
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      done <= 1'b0;
    end else if (read_done) begin
      done <= 1'b1;
    end else if (!full_host) begin
      done <= 1'b0;
    end
  end

endmodule
