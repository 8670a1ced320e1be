// ============================================================================
// tmrx_channel_registers.sv : channel register block on the cr_ bus
// ============================================================================
module tmrx_channel_registers (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        cr_req,
  input  logic        cr_write,
  input  logic [7:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic        cr_ack,
  output logic [31:0] cr_rdata,

  // control and apply
  output logic        control_enable,
  output logic        apply,
  input  logic        apply_pending,
  input  logic        core_ready,

  // configuration
  output logic [31:0] sc_freq,
  output logic [7:0]  cic_decimation_m1,
  output logic [5:0]  cic_shift,
  output logic [4:0]  costas_kp_shift,
  output logic [4:0]  costas_ki_shift,
  output logic [31:0] symbol_freq,
  output logic [4:0]  bitsync_kp_shift,
  output logic [4:0]  bitsync_ki_shift,
  output logic [31:0] sync_word,
  output logic [31:0] sync_mask,
  output logic [4:0]  sync_threshold,
  output logic [9:0]  frame_words,

  // status
  input  logic        frame_lock,
  input  logic        polarity,
  input  logic [1:0]  buffer_full,
  input  logic [1:0]  buffer_busy,
  input  logic [31:0] frames_written,
  input  logic [31:0] frames_dropped,
  input  logic [31:0] sync_count,
  input  logic [31:0] costas_freq,
  input  logic [31:0] bitsync_freq,
  input  logic [31:0] frames_read
);

  // ==========================================================================
  // Addresses
  // ==========================================================================
  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY          = 8'h02;
  localparam logic [7:0] ADDRESS_SC_FREQ        = 8'h03;
  localparam logic [7:0] ADDRESS_CIC            = 8'h04;
  localparam logic [7:0] ADDRESS_COSTAS         = 8'h05;
  localparam logic [7:0] ADDRESS_SYMBOL_FREQ    = 8'h06;
  localparam logic [7:0] ADDRESS_BITSYNC        = 8'h07;
  localparam logic [7:0] ADDRESS_SYNC_WORD      = 8'h08;
  localparam logic [7:0] ADDRESS_SYNC_MASK      = 8'h09;
  localparam logic [7:0] ADDRESS_FRAME          = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMES_WRITTEN = 8'h11;
  localparam logic [7:0] ADDRESS_FRAMES_DROPPED = 8'h12;
  localparam logic [7:0] ADDRESS_SYNC_COUNT     = 8'h13;
  localparam logic [7:0] ADDRESS_COSTAS_FREQ    = 8'h14;
  localparam logic [7:0] ADDRESS_BITSYNC_FREQ   = 8'h15;
  localparam logic [7:0] ADDRESS_FRAMES_READ    = 8'h16;

  localparam logic [31:0] CHANNEL_ID = 32'h43480001;

  // ==========================================================================
  // Request acceptance
  // ==========================================================================
  logic applied_address;
  logic stall;
  logic accept;
  logic write;

  assign applied_address = (cr_addr >= ADDRESS_APPLY) && (cr_addr <= ADDRESS_FRAME);

  // A write to an applied register waits while an apply is in flight. A write
  // to CONTROL waits after a disable until the core side has reported that it
  // stopped, so that every start of the channel is seen on clk_host.
  assign stall = cr_write && ((applied_address && apply_pending) ||
                              ((cr_addr == ADDRESS_CONTROL) && !control_enable && core_ready));

  assign accept = cr_req && !cr_ack && !stall;
  assign write  = accept && cr_write;
  assign apply  = write && (cr_addr == ADDRESS_APPLY);

  // ==========================================================================
  // Writable registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable    <= 1'b0;
      sc_freq           <= 32'd0;
      cic_decimation_m1 <= 8'd3;
      cic_shift         <= 6'd0;
      costas_kp_shift   <= 5'd0;
      costas_ki_shift   <= 5'd0;
      symbol_freq       <= 32'd0;
      bitsync_kp_shift  <= 5'd0;
      bitsync_ki_shift  <= 5'd0;
      sync_word         <= 32'd0;
      sync_mask         <= 32'd0;
      sync_threshold    <= 5'd0;
      frame_words       <= 10'd0;
    end else if (write) begin
      case (cr_addr)
        ADDRESS_CONTROL: begin
          control_enable <= cr_wdata[0];
        end
        ADDRESS_SC_FREQ: begin
          sc_freq <= cr_wdata;
        end
        ADDRESS_CIC: begin
          cic_decimation_m1 <= cr_wdata[7:0];
          cic_shift         <= cr_wdata[13:8];
        end
        ADDRESS_COSTAS: begin
          costas_kp_shift <= cr_wdata[4:0];
          costas_ki_shift <= cr_wdata[12:8];
        end
        ADDRESS_SYMBOL_FREQ: begin
          symbol_freq <= cr_wdata;
        end
        ADDRESS_BITSYNC: begin
          bitsync_kp_shift <= cr_wdata[4:0];
          bitsync_ki_shift <= cr_wdata[12:8];
        end
        ADDRESS_SYNC_WORD: begin
          sync_word <= cr_wdata;
        end
        ADDRESS_SYNC_MASK: begin
          sync_mask <= cr_wdata;
        end
        ADDRESS_FRAME: begin
          frame_words    <= cr_wdata[9:0];
          sync_threshold <= cr_wdata[20:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (cr_addr)
      ADDRESS_ID:             read_value = CHANNEL_ID;
      ADDRESS_CONTROL:        read_value = {31'd0, control_enable};
      ADDRESS_APPLY:          read_value = {31'd0, apply_pending};
      ADDRESS_SC_FREQ:        read_value = sc_freq;
      ADDRESS_CIC:            read_value = {18'd0, cic_shift, cic_decimation_m1};
      ADDRESS_COSTAS:         read_value = {19'd0, costas_ki_shift, 3'd0, costas_kp_shift};
      ADDRESS_SYMBOL_FREQ:    read_value = symbol_freq;
      ADDRESS_BITSYNC:        read_value = {19'd0, bitsync_ki_shift, 3'd0, bitsync_kp_shift};
      ADDRESS_SYNC_WORD:      read_value = sync_word;
      ADDRESS_SYNC_MASK:      read_value = sync_mask;
      ADDRESS_FRAME:          read_value = {11'd0, sync_threshold, 6'd0, frame_words};
      ADDRESS_STATUS:         read_value = {22'd0, buffer_busy, 2'd0, buffer_full, 2'd0, polarity, frame_lock};
      ADDRESS_FRAMES_WRITTEN: read_value = frames_written;
      ADDRESS_FRAMES_DROPPED: read_value = frames_dropped;
      ADDRESS_SYNC_COUNT:     read_value = sync_count;
      ADDRESS_COSTAS_FREQ:    read_value = costas_freq;
      ADDRESS_BITSYNC_FREQ:   read_value = bitsync_freq;
      ADDRESS_FRAMES_READ:    read_value = frames_read;
      default:                read_value = 32'd0;
    endcase
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_ack   <= 1'b0;
      cr_rdata <= 32'd0;
    end else begin
      cr_ack <= accept;
      if (accept && !cr_write) begin
        cr_rdata <= read_value;
      end else begin
        cr_rdata <= 32'd0;
      end
    end
  end

endmodule
