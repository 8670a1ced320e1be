// ============================================================================
// tmrx_frame_synchronizer.sv : sync word search and frame bit counting
// ============================================================================
module tmrx_frame_synchronizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic [31:0] sync_word,
  input  logic [31:0] sync_mask,
  input  logic [4:0]  sync_threshold,
  input  logic [9:0]  frame_words,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        frame_bit_valid,
  output logic        frame_bit,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_lock,
  output logic        polarity,
  output logic [31:0] sync_count
);

  logic [31:0] received;
  logic [5:0]  search_count;
  logic        in_frame;
  logic [13:0] frame_count;
  logic [9:0]  last_word;
  logic        frame_end;
  logic        step_count;
  logic        step_match;
  logic [5:0]  true_errors;
  logic [5:0]  inverted_errors;
  logic        true_match;
  logic        inverted_match;
  logic        checked;
  logic        emit;
  logic        found;

  // popcount as an adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] level [32];
    for (int k = 0; k < 32; k++) begin
      level[k] = {5'd0, bits[k]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        level[k] = level[2 * k] + level[2 * k + 1];
      end
    end
    return level[0];
  endfunction

  // frame length
  assign last_word = frame_words - 10'd1;
  assign frame_end = (frame_count[13:5] == last_word[8:0]) && (&frame_count[4:0]);
  assign emit      = enable && bit_valid && in_frame;

  // mismatch counts
  assign true_match     = (true_errors <= {1'b0, sync_threshold});
  assign inverted_match = (inverted_errors <= {1'b0, sync_threshold});
  assign checked        = !in_frame && (search_count == 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received        <= '0;
      search_count    <= '0;
      in_frame        <= 1'b0;
      frame_count     <= '0;
      step_count      <= 1'b0;
      step_match      <= 1'b0;
      true_errors     <= '0;
      inverted_errors <= '0;
      frame_lock      <= 1'b0;
      polarity        <= 1'b0;
    end else if (restart) begin
      received        <= '0;
      search_count    <= '0;
      in_frame        <= 1'b0;
      frame_count     <= '0;
      step_count      <= 1'b0;
      step_match      <= 1'b0;
      true_errors     <= '0;
      inverted_errors <= '0;
      frame_lock      <= 1'b0;
      polarity        <= 1'b0;
    end else if (enable) begin
      step_count <= bit_valid;
      step_match <= step_count;

      // shift and count
      if (bit_valid) begin
        received <= {received[30:0], bit_value};
        if (in_frame) begin
          frame_count <= frame_count + 14'd1;
          if (frame_end) begin
            in_frame     <= 1'b0;
            search_count <= '0;
          end
        end else if (search_count != 6'd32) begin
          search_count <= search_count + 6'd1;
        end
      end

      // compare
      if (step_count) begin
        true_errors     <= count_ones((received ^ sync_word) & sync_mask);
        inverted_errors <= count_ones(~(received ^ sync_word) & sync_mask);
      end

      // decide
      if (step_match && checked) begin
        frame_lock <= true_match || inverted_match;
        if (true_match || inverted_match) begin
          in_frame    <= 1'b1;
          frame_count <= '0;
          polarity    <= !true_match;
        end
      end
    end
  end

  // sync count
  // The count follows a one-cycle pulse so that the sample enable stays out
  // of its carry chain. Only the core reset clears it, so it keeps counting
  // across applies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found      <= 1'b0;
      sync_count <= '0;
    end else begin
      found <= enable && !restart && step_match && checked && (true_match || inverted_match);
      if (found) begin
        sync_count <= sync_count + 32'd1;
      end
    end
  end

  // frame bit outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bit_valid <= 1'b0;
      frame_bit       <= 1'b0;
      frame_first     <= 1'b0;
      frame_last      <= 1'b0;
    end else if (restart) begin
      frame_bit_valid <= 1'b0;
      frame_bit       <= 1'b0;
      frame_first     <= 1'b0;
      frame_last      <= 1'b0;
    end else begin
      frame_bit_valid <= emit;
      frame_bit       <= emit && (bit_value ^ polarity);
      frame_first     <= emit && (frame_count == 14'd0);
      frame_last      <= emit && frame_end;
    end
  end

endmodule
