// ============================================================================
// tmrx_config_apply.sv : held configuration loaded on an apply toggle
// ============================================================================
module tmrx_config_apply #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // host side
  input  logic             clk_host,
  input  logic             rst_host_n,
  input  logic             rst_core_seen_n,
  input  logic             apply_request,
  input  logic [WIDTH-1:0] config_host,
  output logic             apply_pending,

  // core side
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_host_seen_n,
  output logic [WIDTH-1:0] config_core,
  output logic             apply_taken
);

  logic host_handshake_rst_n;
  logic started;
  logic request_toggle;
  logic acknowledge_host;

  logic core_handshake_rst_n;
  logic request_core;
  logic acknowledge_toggle;
  logic load;

  // ==========================================================================
  // Host side
  // ==========================================================================

  // Both toggles restart from 0 after a reset of either side, and the host
  // issues an apply of its own as the first step, so the core side ends up
  // with the registers whatever the apply count was.
  assign host_handshake_rst_n = rst_host_n && rst_core_seen_n;

  always_ff @(posedge clk_host or negedge host_handshake_rst_n) begin
    if (!host_handshake_rst_n) begin
      started        <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      started <= 1'b1;
      if (!started || apply_request) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  tmrx_sync u_acknowledge_sync (
    .clk   (clk_host),
    .rst_n (host_handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_host)
  );

  assign apply_pending = request_toggle != acknowledge_host;

  // ==========================================================================
  // Core side
  // ==========================================================================

  assign core_handshake_rst_n = rst_core_n && rst_host_seen_n;

  tmrx_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_handshake_rst_n),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign load = request_core != acknowledge_toggle;

  always_ff @(posedge clk_core or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
      apply_taken        <= 1'b0;
    end else begin
      acknowledge_toggle <= request_core;
      apply_taken        <= load;
    end
  end

  // held data, stable on the host side while the toggle is in flight
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_core <= RESET_VALUE;
    end else if (load) begin
      config_core <= config_host;
    end
  end

endmodule
