// ============================================================================
// tmrx_status_snapshot.sv : core status carried to clk_host as snapshots
// ============================================================================
module tmrx_status_snapshot #(
  parameter int WIDTH = 32
) (
  // core side
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_host_seen_n,
  input  logic [WIDTH-1:0] status_core,

  // host side
  input  logic             clk_host,
  input  logic             rst_host_n,
  input  logic             rst_core_seen_n,
  output logic [WIDTH-1:0] status_host
);

  logic             core_handshake_rst_n;
  logic             acknowledge_core;
  logic             capture_toggle;
  logic             capture;
  logic [WIDTH-1:0] held;

  logic             host_handshake_rst_n;
  logic             capture_host;
  logic             acknowledge_toggle;
  logic             load;

  // ==========================================================================
  // Core side
  // ==========================================================================

  assign core_handshake_rst_n = rst_core_n && rst_host_seen_n;

  tmrx_sync u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_core)
  );

  // capture is 1 for one edge once the returned toggle equals the capture
  // toggle. It is a register, so that a reset between two edges can only
  // clear it: cleared toggles are equal, and a capture decided by them at
  // once could rise while a host load is on its way.
  always_ff @(posedge clk_core or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      capture_toggle <= 1'b0;
      capture        <= 1'b0;
    end else begin
      capture <= !capture && capture_toggle == acknowledge_core;
      if (capture) begin
        capture_toggle <= !capture_toggle;
      end
    end
  end

  // Held data is cleared only by the host reset, because a core reset that
  // cleared it could change it under a host load already on its way. The
  // core reset clears status_core between two edges, so the capture also
  // takes rst_core_n, and the core reset can only turn it off.
  always_ff @(posedge clk_core or negedge rst_host_seen_n) begin
    if (!rst_host_seen_n) begin
      held <= '0;
    end else if (capture && rst_core_n) begin
      held <= status_core;
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================

  assign host_handshake_rst_n = rst_host_n && rst_core_seen_n;

  tmrx_sync u_capture_sync (
    .clk   (clk_host),
    .rst_n (host_handshake_rst_n),
    .d     (capture_toggle),
    .q     (capture_host)
  );

  assign load = capture_host != acknowledge_toggle;

  always_ff @(posedge clk_host or negedge host_handshake_rst_n) begin
    if (!host_handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= capture_host;
    end
  end

  // the last snapshot stays readable while the core side is in reset
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      status_host <= '0;
    end else if (load) begin
      status_host <= held;
    end
  end

endmodule
