// ============================================================================
// tmrx_frame_reader.sv : streams taken frame buffers onto the fo_ port
// ============================================================================
module tmrx_frame_reader (
  input  logic        clk,
  input  logic        rst_n,

  // buffers
  input  logic [1:0]  taken,
  input  logic [8:0]  last_word_0,
  input  logic [8:0]  last_word_1,
  output logic [1:0]  read_done,

  // memory port B
  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,

  // frames out
  output logic [31:0] fo_data,
  output logic        fo_sof,
  output logic        fo_last,
  output logic        fo_valid,
  input  logic        fo_ready,

  output logic [31:0] frames_read
);

  // ==========================================================================
  // Buffer order
  // ==========================================================================
  logic [1:0] queued;
  logic       oldest;
  logic       streaming;
  logic       start;
  logic       start_buffer;

  assign start        = !streaming && (queued != 2'b00);
  assign start_buffer = (queued == 2'b11) ? oldest : queued[1];

  // taken buffers waiting for readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'b00;
      oldest <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (taken[index]) begin
          queued[index] <= 1'b1;
        end else if (start && (start_buffer == index[0])) begin
          queued[index] <= 1'b0;
        end
      end
      if (taken[0] && !queued[1]) begin
        oldest <= 1'b0;
      end else if (taken[1] && !queued[0]) begin
        oldest <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word reads
  // ==========================================================================
  logic       buffer;
  logic [8:0] word;
  logic [8:0] last_address;
  logic       first_word;
  logic       final_word;
  logic       space;
  logic       issue;

  logic       transfer;
  logic       in_flight;
  logic       in_flight_first;
  logic       in_flight_last;
  logic       skid_valid;
  logic [31:0] skid_data;
  logic       skid_first;
  logic       skid_last;

  assign transfer = fo_valid && fo_ready;

  // at most two words held between the SRAM and the port
  assign space = transfer || !((fo_valid && skid_valid) || (fo_valid && in_flight) || (skid_valid && in_flight));

  assign issue      = streaming && space;
  assign final_word = (word == last_address);

  assign read_enable  = issue;
  assign read_address = {buffer, word};
  assign read_done[0] = issue && final_word && !buffer;
  assign read_done[1] = issue && final_word && buffer;

  // The length crosses as held data: the writer set it before raising full
  // and keeps it until the reader drops busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming    <= 1'b0;
      buffer       <= 1'b0;
      word         <= 9'd0;
      last_address <= 9'd0;
      first_word   <= 1'b0;
    end else if (start) begin
      streaming    <= 1'b1;
      buffer       <= start_buffer;
      word         <= 9'd0;
      last_address <= start_buffer ? last_word_1 : last_word_0;
      first_word   <= 1'b1;
    end else if (issue) begin
      streaming    <= !final_word;
      word         <= word + 9'd1;
      first_word   <= 1'b0;
    end
  end

  // one cycle of SRAM read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight       <= 1'b0;
      in_flight_first <= 1'b0;
      in_flight_last  <= 1'b0;
    end else begin
      in_flight       <= issue;
      in_flight_first <= issue && first_word;
      in_flight_last  <= issue && final_word;
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================
  logic fo_load;

  assign fo_load = !fo_valid || fo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fo_data  <= 32'd0;
      fo_sof   <= 1'b0;
      fo_last  <= 1'b0;
    end else if (fo_load) begin
      if (skid_valid) begin
        fo_valid <= 1'b1;
        fo_data  <= skid_data;
        fo_sof   <= skid_first;
        fo_last  <= skid_last;
      end else if (in_flight) begin
        fo_valid <= 1'b1;
        fo_data  <= read_data;
        fo_sof   <= in_flight_first;
        fo_last  <= in_flight_last;
      end else begin
        fo_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= 32'd0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (fo_load && skid_valid) begin
      skid_valid <= in_flight;
      skid_data  <= read_data;
      skid_first <= in_flight_first;
      skid_last  <= in_flight_last;
    end else if (!fo_load && in_flight) begin
      skid_valid <= 1'b1;
      skid_data  <= read_data;
      skid_first <= in_flight_first;
      skid_last  <= in_flight_last;
    end
  end

  // frames read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_read <= 32'd0;
    end else if (transfer && fo_last) begin
      frames_read <= frames_read + 32'd1;
    end
  end

endmodule
