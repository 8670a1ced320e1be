// ============================================================================
// tmrx.sv : PM/FM demodulator top level
// ============================================================================
module tmrx (
  // west, down-converter
  input  logic        clk_wb,
  input  logic        clk_nb,
  input  logic        rst_core_n,
  input  logic [13:0] dc_i,
  input  logic [13:0] dc_q,
  input  logic        dc_valid,
  output logic [31:0] dc_freq,
  output logic        dc_freq_valid,

  // east, host
  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic [31:0] frm_data,
  output logic [1:0]  frm_channel,
  output logic        frm_sof,
  output logic        frm_valid,
  input  logic        frm_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // south, scan
  input  logic        clk_scan,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

endmodule
