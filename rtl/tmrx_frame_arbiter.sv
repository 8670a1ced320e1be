// ============================================================================
// tmrx_frame_arbiter.sv : round-robin forwarding of whole channel frames
// ============================================================================
module tmrx_frame_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // channel streams
  input  logic [3:0][31:0] fo_data,
  input  logic [3:0]       fo_sof,
  input  logic [3:0]       fo_last,
  input  logic [3:0]       fo_valid,
  output logic [3:0]       fo_ready,

  // block stream
  output logic [31:0]      frm_data,
  output logic [1:0]       frm_channel,
  output logic             frm_sof,
  output logic             frm_valid,
  input  logic             frm_ready,

  output logic [31:0]      frame_count
);

  localparam int DEPTH = 2;

  logic [1:0]  owner;
  logic        granted;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [1:0]  owner_next;
  logic        granted_next;

  logic        push;
  logic        push_last;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_pointer;
  logic        read_pointer;
  logic [31:0] buffer_data [DEPTH];
  logic [1:0]  buffer_channel [DEPTH];
  logic        buffer_sof [DEPTH];
  logic        buffer_last [DEPTH];
  logic        frm_last;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // the search starts after the channel that sent the previous frame
  always_comb begin
    pick       = owner;
    pick_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (fo_valid[2'(owner + step)]) begin
        pick       = 2'(owner + step);
        pick_valid = 1'b1;
      end
    end
  end

  assign push      = fo_valid[owner] && fo_ready[owner];
  assign push_last = push && fo_last[owner];

  // a grant lasts from the pick to the transfer of the frame's last word
  always_comb begin
    owner_next   = owner;
    granted_next = granted;
    if (!granted) begin
      owner_next   = pick;
      granted_next = pick_valid;
    end else if (push_last) begin
      granted_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner   <= 2'd3;
      granted <= 1'b0;
    end else begin
      owner   <= owner_next;
      granted <= granted_next;
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // fo_ready is registered, so it is raised only with room for one more word
  // after this cycle.
  assign pop        = (count != 2'd0) && (!frm_valid || frm_ready);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_ready <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        fo_ready[channel] <= granted_next && (owner_next == 2'(channel)) && (count_next < 2'(DEPTH));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        buffer_data[index]    <= '0;
        buffer_channel[index] <= '0;
        buffer_sof[index]     <= 1'b0;
        buffer_last[index]    <= 1'b0;
      end
    end else if (push) begin
      buffer_data[write_pointer]    <= fo_data[owner];
      buffer_channel[write_pointer] <= owner;
      buffer_sof[write_pointer]     <= fo_sof[owner];
      buffer_last[write_pointer]    <= fo_last[owner];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid   <= 1'b0;
      frm_data    <= '0;
      frm_channel <= '0;
      frm_sof     <= 1'b0;
      frm_last    <= 1'b0;
    end else if (!frm_valid || frm_ready) begin
      frm_valid   <= count != 2'd0;
      frm_data    <= buffer_data[read_pointer];
      frm_channel <= buffer_channel[read_pointer];
      frm_sof     <= buffer_sof[read_pointer];
      frm_last    <= buffer_last[read_pointer];
    end
  end

  // ==========================================================================
  // Frame count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frm_valid && frm_ready && frm_last) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
