// Lane counters

module lane_stats
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,

  // Returned entry
  input  logic                    update_valid,
  input  logic [CONTEXT_BITS-1:0] update_context,
  input  logic [1:0]              update_keep,
  input  logic                    update_frame_end,
  input  logic                    update_crc_error,

  // Register read
  input  logic [CONTEXT_BITS-1:0] read_context,
  output logic                    busy,
  output logic [31:0]             words_value,
  output logic [31:0]             frames_value,
  output logic [31:0]             errors_value
);

  logic [31:0]             words [CONTEXTS];
  logic [31:0]             frames [CONTEXTS];
  logic [31:0]             errors [CONTEXTS];
  logic [CONTEXT_BITS-1:0] select;
  logic [31:0]             words_read;
  logic [31:0]             frames_read;
  logic [31:0]             errors_read;
  logic                    write;
  logic [CONTEXT_BITS-1:0] write_context;
  logic [1:0]              word_count;
  logic                    frame_count;
  logic                    error_count;
  logic [1:0]              word_step;
  logic                    words_carry;
  logic                    frames_carry;
  logic                    errors_carry;

  // Share each array's read port between update and register read
  assign busy = update_valid;
  assign select = update_valid ? update_context : read_context;

  always_comb begin
    words_read = '0;
    frames_read = '0;
    errors_read = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      words_read |= words[c] & {32{select == CONTEXT_BITS'(c)}};
      frames_read |= frames[c] & {32{select == CONTEXT_BITS'(c)}};
      errors_read |= errors[c] & {32{select == CONTEXT_BITS'(c)}};
    end
  end

  // Count the entry's words
  assign word_step = {1'b0, update_keep[0]} + {1'b0, update_keep[1]};

  // Read in one cycle, then add and write back in the next
  // Returns are never in adjacent cycles, so no update reads a counter that is still being written.
  // The carry into the upper half is found while reading, so the write cycle needs only 16-bit adders.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      words_value <= '0;
      frames_value <= '0;
      errors_value <= '0;
      words_carry <= 1'b0;
      frames_carry <= 1'b0;
      errors_carry <= 1'b0;
      write <= 1'b0;
      write_context <= '0;
      word_count <= '0;
      frame_count <= 1'b0;
      error_count <= 1'b0;
    end else begin
      words_value <= words_read;
      frames_value <= frames_read;
      errors_value <= errors_read;
      words_carry <= &words_read[15:1] && (words_read[0] || word_step[1]);
      frames_carry <= &frames_read[15:0];
      errors_carry <= &errors_read[15:0];
      write <= update_valid;
      write_context <= update_context;
      word_count <= word_step;
      frame_count <= update_frame_end;
      error_count <= update_crc_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!core_reset_n) begin
        words[c] <= '0;
        frames[c] <= '0;
        errors[c] <= '0;
      end else if (write && write_context == CONTEXT_BITS'(c)) begin
        if (word_count != 2'd0) begin
          words[c] <= {words_value[31:16] + {15'd0, words_carry}, words_value[15:0] + {14'd0, word_count}};
        end
        if (frame_count) begin
          frames[c] <= {frames_value[31:16] + {15'd0, frames_carry}, frames_value[15:0] + 16'd1};
        end
        if (error_count) begin
          errors[c] <= {errors_value[31:16] + {15'd0, errors_carry}, errors_value[15:0] + 16'd1};
        end
      end
    end
  end

endmodule
