// ============================================================================
// tmrx_frame_memory.sv : two frame buffers in four two-port SRAMs
// ============================================================================
module tmrx_frame_memory (
  input  logic        clk_write,
  input  logic        rst_writer_n,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  // address map: [9] buffer, [8] SRAM of the buffer, [7:0] word
  //
  // The SRAMs are in no reset, and the writer's registers that drive port
  // A are cleared by the channel reset between two clk_write edges. Port A
  // is enabled only while rst_writer_n is high, which falls before those
  // registers change, so that no edge in a core reset writes a word at a
  // partly cleared address into the buffer that the reader holds.
  logic [31:0] dout [4];
  logic [1:0]  read_select;

  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic port_a_enable;
    logic port_b_enable;

    assign port_a_enable = rst_writer_n && write_enable && (write_address[9:8] == index[1:0]);
    assign port_b_enable = read_enable && (read_address[9:8] == index[1:0]);

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk_write),
      .A_MEN       (port_a_enable),
      .A_WEN       (port_a_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address[7:0]),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk_read),
      .B_MEN       (port_b_enable),
      .B_WEN       (1'b0),
      .B_REN       (port_b_enable),
      .B_ADDR      (read_address[7:0]),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (dout[index]),
      .B_BM        (32'd0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

  // read data follows the SRAM that was read one cycle earlier
  always_ff @(posedge clk_read) begin
    if (read_enable) begin
      read_select <= read_address[9:8];
    end
  end

  assign read_data = dout[read_select];

endmodule
