// ============================================================================
// tmrx_channel.sv : PSK subcarrier channel partition
// ============================================================================
module tmrx_channel (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  // baseband broadcast
  input  logic [15:0] bb_data,
  input  logic        bb_valid,

  // frames out
  output logic [31:0] fo_data,
  output logic        fo_sof,
  output logic        fo_last,
  output logic        fo_valid,
  input  logic        fo_ready,

  // register access
  input  logic        cr_req,
  input  logic        cr_write,
  input  logic [7:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic        cr_ack,
  output logic [31:0] cr_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
