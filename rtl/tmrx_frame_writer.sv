// ============================================================================
// tmrx_frame_writer.sv : packs frame bits into words of a free buffer
// ============================================================================
module tmrx_frame_writer (
  input  logic        clk,
  input  logic        rst_n,

  // frame bits
  input  logic        frame_bit_valid,
  input  logic        frame_bit,
  input  logic        frame_first,
  input  logic        frame_last,

  // buffers
  input  logic [1:0]  free,
  output logic [1:0]  complete,
  output logic [8:0]  complete_last_word,

  // memory port A
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,

  // counters
  output logic [31:0] frames_written,
  output logic [31:0] frames_dropped
);

  logic        writing;
  logic        buffer;
  logic [8:0]  word;
  logic [4:0]  bit_count;
  logic [31:0] shift;

  logic [1:0]  available;
  logic        start;
  logic        preferred;
  logic        chosen;
  logic        accept;
  logic        drop;
  logic        active;
  logic        current_buffer;
  logic [8:0]  current_word;
  logic [4:0]  current_count;
  logic        word_end;
  logic        frame_end;

  // a buffer whose last word is being written is not yet marked written
  assign available = free & ~complete;

  // buffer choice at the first bit
  assign start     = frame_bit_valid && frame_first;
  assign preferred = !buffer;
  assign chosen    = available[preferred] ? preferred : buffer;
  assign accept    = available[0] || available[1];
  assign drop      = start && !accept;

  // position of this bit
  assign active         = start ? accept : writing;
  assign current_buffer = start ? chosen : buffer;
  assign current_word   = start ? 9'd0 : word;
  assign current_count  = start ? 5'd0 : bit_count;

  assign word_end  = frame_bit_valid && active && ((current_count == 5'd31) || frame_last);
  assign frame_end = frame_bit_valid && active && frame_last;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing   <= 1'b0;
      buffer    <= 1'b1;
      word      <= 9'd0;
      bit_count <= 5'd0;
    end else if (frame_bit_valid) begin
      if (start) begin
        writing <= accept && !frame_last;
      end else if (frame_last) begin
        writing <= 1'b0;
      end
      if (start && accept) begin
        buffer <= chosen;
      end
      if (word_end) begin
        word <= current_word + 9'd1;
      end else begin
        word <= current_word;
      end
      bit_count <= current_count + 5'd1;
    end
  end

  // bits enter at bit 0, so the first bit of a word ends in bit 31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 32'd0;
    end else if (frame_bit_valid && active) begin
      shift <= {shift[30:0], frame_bit};
    end
  end

  // The SRAM takes the word from the shift register at the next edge, before
  // the following bit can move it, so no separate data register is needed.
  // The frame is marked complete at that same edge, because a stop or a
  // reset between the two would leave a complete frame without its last
  // word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= 10'd0;
      complete      <= 2'b00;
    end else begin
      write_enable <= word_end;
      if (word_end) begin
        write_address <= {current_buffer, current_word};
      end
      complete[0] <= frame_end && !current_buffer;
      complete[1] <= frame_end && current_buffer;
    end
  end

  assign complete_last_word = write_address[8:0];

  assign write_data = shift;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_written <= 32'd0;
      frames_dropped <= 32'd0;
    end else begin
      if (frame_end) begin
        frames_written <= frames_written + 32'd1;
      end
      if (drop) begin
        frames_dropped <= frames_dropped + 32'd1;
      end
    end
  end

endmodule
