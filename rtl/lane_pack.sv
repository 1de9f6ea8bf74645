// Lane packer

module lane_pack
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,

  // Descrambled word from the front end
  input  logic [31:0]             word,
  input  logic                    word_header,
  input  logic                    word_payload,
  input  logic                    word_first,
  input  logic                    word_last,
  input  logic                    word_trailer,
  input  logic                    word_idle,
  input  logic [CONTEXT_BITS-1:0] slot_context,
  input  logic                    slot_reserved,
  input  logic                    slot_deliver,
  input  logic                    delivering,
  input  logic                    loss,
  input  logic                    lock_loss,
  input  logic                    crc_match,

  // Entry to the elastic buffer
  output logic                    entry_valid,
  output logic [63:0]             entry_data,
  output logic [14:0]             entry_tag
);

  logic [31:0]         half_word [CONTEXTS];
  logic [1:0]          half_flags [CONTEXTS];
  logic [CONTEXTS-1:0] half_valid;
  logic [31:0]         reserve_word;
  logic [1:0]          reserve_flags;
  logic                reserve_valid;
  logic                slot_open;
  logic [1:0]          start_flags;
  logic [31:0]         last_word;
  logic [1:0]          last_flags;
  logic [31:0]         held_word;
  logic [1:0]          held_flags;
  logic                held_valid;
  logic [31:0]         context_word;
  logic [1:0]          context_flags;
  logic                context_valid;
  logic [1:0]          word_flags;
  logic                open;
  logic                flush;
  logic                payload_step;
  logic                last_step;
  logic                trailer_step;
  logic                cut;
  logic                crc_error;
  logic                line_end;
  logic                frame_end;
  logic                write_alone;
  logic                write_pair;
  logic                keep_half;
  logic [31:0]         new_word;
  logic [1:0]          new_flags;
  logic [1:0]          end_flags;
  logic [1:0]          entry_start;
  logic [1:0]          entry_end;
  logic [1:0]          entry_kind;
  logic [1:0]          entry_keep;
  logic                entry_error;
  logic                entry_write;
  logic                take_word;
  logic                clear_held;

  // Select the slot's half word
  always_comb begin
    context_word = '0;
    context_flags = '0;
    context_valid = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_word |= half_word[c] & {32{slot_context == CONTEXT_BITS'(c)}};
      context_flags |= half_flags[c] & {2{slot_context == CONTEXT_BITS'(c)}};
      context_valid |= half_valid[c] && slot_context == CONTEXT_BITS'(c);
    end
  end

  assign held_word = slot_reserved ? reserve_word : context_word;
  assign held_flags = slot_reserved ? reserve_flags : context_flags;
  assign held_valid = slot_reserved ? reserve_valid : context_valid;

  // Classify the cycle
  assign open = word_header && delivering && slot_deliver && !loss;
  assign flush = open && !slot_reserved && context_valid && (word[8] || word[9]);
  assign payload_step = slot_open && word_payload && !word_last && !loss;
  assign last_step = slot_open && word_last && !loss;
  // A trailer sampled with lock low is discarded, while one seen as sync
  // enable clears was sampled with lock high and completes
  assign trailer_step = slot_open && word_trailer && !lock_loss;
  assign cut = slot_open && loss && !trailer_step && !slot_reserved;

  assign word_flags = word_first ? start_flags : 2'b00;
  assign crc_error = !crc_match;
  assign line_end = word[16];
  assign frame_end = word[17];
  assign write_pair = held_valid && (payload_step || trailer_step);
  assign write_alone = trailer_step && !held_valid && (slot_reserved || line_end || frame_end || crc_error);
  assign keep_half = trailer_step && !held_valid && !write_alone;

  // Track the open slot
  always_ff @(posedge clk) begin
    if (hold) begin
      slot_open <= 1'b0;
      start_flags <= '0;
    end else begin
      if (open) begin
        slot_open <= 1'b1;
      end else if (trailer_step || loss) begin
        slot_open <= 1'b0;
      end
      if (word_header) begin
        start_flags <= {word[9], word[8]};
      end
    end
  end

  // Hold the last word for its trailer
  always_ff @(posedge clk) begin
    if (hold) begin
      last_word <= '0;
      last_flags <= '0;
    end else if (last_step) begin
      last_word <= word;
      last_flags <= word_flags;
    end
  end

  // Update the slot's half word
  assign new_word = word_trailer ? last_word : word;
  assign new_flags = word_trailer ? last_flags : word_flags;
  assign take_word = (payload_step && !held_valid) || keep_half;
  assign clear_held = flush || write_pair;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hold || loss) begin
        half_valid[c] <= 1'b0;
      end else if (!slot_reserved && slot_context == CONTEXT_BITS'(c)) begin
        if (take_word) begin
          half_valid[c] <= 1'b1;
        end else if (clear_held) begin
          half_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hold) begin
        half_word[c] <= '0;
        half_flags[c] <= '0;
      end else if (take_word && !slot_reserved && slot_context == CONTEXT_BITS'(c)) begin
        half_word[c] <= new_word;
        half_flags[c] <= new_flags;
      end
    end
  end

  // Pair reserved slots in their own register, emptied at every trailer
  always_ff @(posedge clk) begin
    if (hold) begin
      reserve_word <= '0;
      reserve_flags <= '0;
      reserve_valid <= 1'b0;
    end else begin
      if (loss || (slot_reserved && (trailer_step || write_pair))) begin
        reserve_valid <= 1'b0;
      end else if (slot_reserved && take_word) begin
        reserve_valid <= 1'b1;
      end
      if (slot_reserved && take_word) begin
        reserve_word <= new_word;
        reserve_flags <= new_flags;
      end
    end
  end

  // Build the entry
  assign end_flags = word_trailer ? {frame_end, line_end} : 2'b00;
  assign entry_write = flush || write_pair || write_alone || cut || word_idle;

  always_comb begin
    entry_kind = slot_reserved ? KIND_BYPASS : KIND_PAYLOAD;
    entry_keep = 2'b00;
    entry_start = 2'b00;
    entry_end = 2'b00;
    entry_error = 1'b0;
    if (word_idle) begin
      entry_kind = KIND_IDLE;
    end else if (cut) begin
      entry_kind = KIND_ABORT;
      entry_error = 1'b1;
    end else if (flush) begin
      entry_keep = 2'b01;
      entry_start = held_flags;
      entry_error = 1'b1;
    end else if (write_pair) begin
      entry_keep = 2'b11;
      entry_start = held_flags | new_flags;
      entry_end = end_flags;
      entry_error = word_trailer && crc_error;
    end else begin
      entry_keep = 2'b01;
      entry_start = new_flags;
      entry_end = end_flags;
      entry_error = crc_error;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      entry_valid <= 1'b0;
      entry_data <= '0;
      entry_tag <= '0;
    end else begin
      entry_valid <= entry_write;
      if (entry_write) begin
        entry_data[31:0] <= write_alone ? new_word : (flush || write_pair ? held_word : 32'd0);
        entry_data[63:32] <= write_pair ? new_word : 32'd0;
        entry_tag[TAG_KIND +: 2] <= entry_kind;
        entry_tag[TAG_CONTEXT +: CONTEXT_BITS] <= word_idle ? '0 : slot_context;
        entry_tag[TAG_SLOT_END] <= trailer_step && !word_idle;
        entry_tag[TAG_FLAGS + FLAG_FRAME_START] <= entry_start[0];
        entry_tag[TAG_FLAGS + FLAG_FRAME_END] <= entry_end[1];
        entry_tag[TAG_FLAGS + FLAG_LINE_START] <= entry_start[1];
        entry_tag[TAG_FLAGS + FLAG_LINE_END] <= entry_end[0];
        entry_tag[TAG_KEEP +: 2] <= entry_keep;
        entry_tag[TAG_ERROR] <= entry_error;
      end
    end
  end

endmodule
