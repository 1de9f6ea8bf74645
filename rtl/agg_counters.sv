// Stream and staging drop counters

module agg_counters
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Word at the ISP port
  input  logic                    isp_valid,
  input  logic                    isp_ready,
  input  logic [1:0]              isp_keep,
  input  logic [3:0]              isp_line_flags,
  input  logic [1:0]              isp_lane,
  input  logic [CONTEXT_BITS-1:0] isp_context,

  // Entry dropped at the staging FIFO
  input  logic                    drop_valid,
  input  logic [1:0]              drop_lane,

  // Register reads
  input  logic                    read_request,
  input  logic [1:0]              read_lane,
  input  logic [CONTEXT_BITS-1:0] read_context,
  input  logic                    read_frames,
  output logic                    read_done,
  output logic [31:0]             read_data,
  output logic [31:0]             stage_drops [4]
);

  localparam int INDEX_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1;

  logic [31:0] words [4][CONTEXTS];
  logic [31:0] frames [4][CONTEXTS];

  // Register the transfer. A pending register read waits for a cycle
  // without one and then travels as an update that adds nothing, so it
  // sees the forwarded sums like any update.
  logic                  transfer;
  logic                  read_pending;
  logic                  update_valid;
  logic                  update_read;
  logic [1:0]            update_lane;
  logic [INDEX_BITS-1:0] update_context;
  logic [1:0]            update_words;
  logic                  update_frame;

  assign transfer = isp_valid && isp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      update_valid <= 1'b0;
      update_read <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (!transfer) begin
        read_pending <= 1'b0;
      end
      update_valid <= transfer && isp_context < CONTEXT_BITS'(CONTEXTS);
      update_read <= read_pending && !transfer;
    end
  end

  // Decode both candidates ahead of the row read
  logic [4*CONTEXTS-1:0] update_select;
  logic [4*CONTEXTS-1:0] read_select;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int stream = 0; stream < CONTEXTS; stream++) begin
        update_select[lane * CONTEXTS + stream] <= isp_lane == 2'(lane) && isp_context == CONTEXT_BITS'(stream);
        read_select[lane * CONTEXTS + stream] <= read_lane == 2'(lane) && read_context == CONTEXT_BITS'(stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_lane <= transfer ? isp_lane : read_lane;
    update_context <= INDEX_BITS'(transfer ? isp_context : read_context);
    update_words <= 2'(isp_keep[0]) + 2'(isp_keep[1]);
    update_frame <= isp_line_flags[FLAG_FRAME_END];
  end

  // Select the pair as an AND-OR over the decoded index
  logic [31:0] array_words;
  logic [31:0] array_frames;

  always_comb begin
    array_words = '0;
    array_frames = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int stream = 0; stream < CONTEXTS; stream++) begin
        if ((update_valid && update_select[lane * CONTEXTS + stream]) || (update_read && read_select[lane * CONTEXTS + stream])) begin
          array_words |= words[lane][stream];
          array_frames |= frames[lane][stream];
        end
      end
    end
  end

  // Read the counter pair. A pair still on its way back to the array is
  // taken from the adder or from the sum register instead.
  logic                  row_valid;
  logic                  row_read;
  logic [1:0]            row_lane;
  logic [INDEX_BITS-1:0] row_context;
  logic [1:0]            row_add_words;
  logic                  row_add_frame;
  logic [31:0]           row_words;
  logic [31:0]           row_frames;
  logic [31:0]           next_words;
  logic [31:0]           next_frames;
  logic                  sum_valid;
  logic [1:0]            sum_lane;
  logic [INDEX_BITS-1:0] sum_context;
  logic [31:0]           sum_words;
  logic [31:0]           sum_frames;
  logic                  from_adder;
  logic                  from_sum;

  assign next_words = row_words + 32'(row_add_words);
  assign next_frames = row_frames + 32'(row_add_frame);
  assign from_adder = row_valid && row_lane == update_lane && row_context == update_context;
  assign from_sum = sum_valid && sum_lane == update_lane && sum_context == update_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_read <= 1'b0;
      sum_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      row_valid <= update_valid;
      row_read <= update_read;
      sum_valid <= row_valid;
      read_done <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    row_lane <= update_lane;
    row_context <= update_context;
    row_add_words <= update_words;
    row_add_frame <= update_frame;
    if (from_adder) begin
      row_words <= next_words;
      row_frames <= next_frames;
    end else if (from_sum) begin
      row_words <= sum_words;
      row_frames <= sum_frames;
    end else begin
      row_words <= array_words;
      row_frames <= array_frames;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      read_data <= read_frames ? row_frames : row_words;
    end
  end

  // Register the sums before they fan out to every counter pair
  always_ff @(posedge clk) begin
    sum_lane <= row_lane;
    sum_context <= row_context;
    sum_words <= next_words;
    sum_frames <= next_frames;
  end

  // Write the sums back. Each counter pair has its own clock gate, which
  // also opens during reset, so the arrays need no hold multiplexer.
  logic [31:0] write_words;
  logic [31:0] write_frames;

  assign write_words = rst_n ? sum_words : '0;
  assign write_frames = rst_n ? sum_frames : '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar stream = 0; stream < CONTEXTS; stream++) begin : g_stream
      logic        row_clk;
      logic [31:0] words_count;
      logic [31:0] frames_count;

      clock_gate u_row_gate (
        .clk(clk),
        .enable(!rst_n || (sum_valid && sum_lane == 2'(lane) && sum_context == INDEX_BITS'(stream))),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        words_count <= write_words;
        frames_count <= write_frames;
      end

      assign words[lane][stream] = words_count;
      assign frames[lane][stream] = frames_count;
    end
  end

  // Staging drops, one counter per lane
  logic       drop_seen;
  logic [1:0] drop_seen_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_seen_lane <= drop_lane;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_drops
    logic        drop_clk;
    logic [31:0] drop_count;

    clock_gate u_drop_gate (
      .clk(clk),
      .enable(!rst_n || (drop_seen && drop_seen_lane == 2'(lane))),
      .test_enable(scan_en),
      .gated_clk(drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      drop_count <= rst_n ? drop_count + 32'd1 : '0;
    end

    assign stage_drops[lane] = drop_count;
  end

endmodule
