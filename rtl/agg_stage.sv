// Staging FIFO and ISP port

module agg_stage
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Entry from the multiplexer register
  input  logic                    entry_valid,
  input  logic                    entry_abort,
  input  logic [63:0]             entry_data,
  input  logic [7:0]              entry_stream_id,
  input  logic [3:0]              entry_flags,
  input  logic [1:0]              entry_keep,
  input  logic                    entry_error,
  input  logic [1:0]              entry_lane,
  input  logic [CONTEXT_BITS-1:0] entry_context,
  output logic                    entry_dropped,

  // ISP port
  input  logic                    isp_ready,
  output logic                    isp_valid,
  output logic [63:0]             isp_data,
  output logic [7:0]              isp_stream_id,
  output logic [3:0]              isp_line_flags,
  output logic [1:0]              isp_keep,
  output logic                    isp_error,
  output logic [1:0]              isp_lane,
  output logic [CONTEXT_BITS-1:0] isp_context
);

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_id;
    logic [1:0]              lane;
    logic                    error;
    logic [1:0]              keep;
    logic [3:0]              flags;
    logic [7:0]              stream_id;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [63:0] data;
  } word_t;

  localparam int TAG_BITS = $bits(tag_t);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        fifo_full;
  logic        fifo_empty;
  logic        write_accept;
  logic [1:0]  write_bank;
  logic [1:0]  read_bank;
  tag_t        write_tag;
  logic [63:0] write_data;
  logic [63:0] bank_data [2];
  logic [63:0] bank_tag [2];
  logic [CONTEXTS-1:0] lost [4];

  // Pointer compare on registered pointers
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full = write_pointer == {~read_pointer[8], read_pointer[7:0]};

  assign write_accept = entry_valid && !fifo_full;
  assign entry_dropped = entry_valid && fifo_full;

  // Abort words leave with data, flags and keep cleared
  assign write_data = entry_abort ? '0 : entry_data;
  assign write_tag.context_id = entry_context;
  assign write_tag.lane = entry_lane;
  assign write_tag.error = entry_error || entry_abort || lost[entry_lane][entry_context];
  assign write_tag.keep = entry_abort ? 2'b00 : entry_keep;
  assign write_tag.flags = entry_abort ? 4'b0000 : entry_flags;
  assign write_tag.stream_id = entry_stream_id;

  // Mark the next word of a stream that lost an entry at a full FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '{default: '0};
    end else if (entry_valid) begin
      lost[entry_lane][entry_context] <= fifo_full;
    end
  end

  assign write_bank[0] = write_accept && !write_pointer[0];
  assign write_bank[1] = write_accept && write_pointer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Data and tag banks, even entries in bank 0
  mem_dual_128x64 u_stage_data0 (
    .write_clk(clk),
    .write_enable(write_bank[0]),
    .write_addr(write_pointer[7:1]),
    .write_data(write_data),
    .read_clk(clk),
    .read_enable(read_bank[0]),
    .read_addr(read_pointer[7:1]),
    .read_data(bank_data[0])
  );

  mem_dual_128x64 u_stage_data1 (
    .write_clk(clk),
    .write_enable(write_bank[1]),
    .write_addr(write_pointer[7:1]),
    .write_data(write_data),
    .read_clk(clk),
    .read_enable(read_bank[1]),
    .read_addr(read_pointer[7:1]),
    .read_data(bank_data[1])
  );

  mem_dual_128x64 u_stage_tag0 (
    .write_clk(clk),
    .write_enable(write_bank[0]),
    .write_addr(write_pointer[7:1]),
    .write_data({{(64 - TAG_BITS){1'b0}}, write_tag}),
    .read_clk(clk),
    .read_enable(read_bank[0]),
    .read_addr(read_pointer[7:1]),
    .read_data(bank_tag[0])
  );

  mem_dual_128x64 u_stage_tag1 (
    .write_clk(clk),
    .write_enable(write_bank[1]),
    .write_addr(write_pointer[7:1]),
    .write_data({{(64 - TAG_BITS){1'b0}}, write_tag}),
    .read_clk(clk),
    .read_enable(read_bank[1]),
    .read_addr(read_pointer[7:1]),
    .read_data(bank_tag[1])
  );

  // Read side: macro output, data register beside the macros, skid and
  // output registers. Every step here looks only at registered state, and
  // only the output register and the skid state see isp_ready.
  logic  macro_valid;
  logic  macro_bank;
  logic  held_valid;
  word_t held_word;
  logic  skid_valid;
  word_t skid_word;
  word_t output_word;
  logic  held_moves;
  logic  held_free;
  logic  macro_moves;
  logic  macro_free;
  logic  read_issue;
  logic  output_load;

  assign held_moves = held_valid && !skid_valid;
  assign held_free = !held_valid || held_moves;
  assign macro_moves = macro_valid && held_free;
  assign macro_free = !macro_valid || macro_moves;
  assign read_issue = !fifo_empty && macro_free;

  assign read_bank[0] = read_issue && !read_pointer[0];
  assign read_bank[1] = read_issue && read_pointer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      macro_valid <= 1'b0;
      macro_bank <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
        macro_bank <= read_pointer[0];
      end
      macro_valid <= read_issue || (macro_valid && !macro_moves);
      held_valid <= macro_moves || (held_valid && !held_moves);
    end
  end

  // Register the macro outputs beside the macros
  always_ff @(posedge clk) begin
    if (macro_moves) begin
      held_word.data <= bank_data[macro_bank];
      held_word.tag <= tag_t'(bank_tag[macro_bank][TAG_BITS-1:0]);
    end
  end

  // Follow the held word while the skid buffer is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= held_word;
    end
  end

  // Output register loads whenever the ISP takes its word or it is empty
  assign output_load = isp_ready || !isp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        isp_valid <= skid_valid || held_valid;
      end
      skid_valid <= !output_load && (skid_valid || held_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_word <= skid_valid ? skid_word : held_word;
    end
  end

  assign isp_data = output_word.data;
  assign isp_stream_id = output_word.tag.stream_id;
  assign isp_line_flags = output_word.tag.flags;
  assign isp_keep = output_word.tag.keep;
  assign isp_error = output_word.tag.error;
  assign isp_lane = output_word.tag.lane;
  assign isp_context = output_word.tag.context_id;

endmodule
