// Elastic buffer read side

module lane_eb_read
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    phy_rst_n,

  // Reset handshake with the rx side
  input  logic                    rx_request,
  input  logic                    rx_ack,
  output logic                    core_request,
  output logic                    core_ack,
  output logic                    rx_in_reset,

  // Pointers
  input  logic [7:0]              write_gray,
  output logic [7:0]              read_gray,

  // Macro read port
  output logic                    eb_read_enable,
  output logic [6:0]              eb_read_addr,
  input  logic [63:0]             eb_read_data,
  input  logic [63:0]             eb_read_tag,

  // Controls
  input  logic                    rd_strobe,
  input  logic [6:0]              low_mark,
  input  logic [6:0]              high_mark,
  input  logic [CONTEXTS*8-1:0]   stream_map,

  // Returned entry
  output logic                    ret_valid,
  output logic [1:0]              ret_kind,
  output logic [63:0]             ret_data,
  output logic [1:0]              ret_keep,
  output logic [3:0]              ret_flags,
  output logic                    ret_error,
  output logic [CONTEXT_BITS-1:0] ret_context,
  output logic [7:0]              ret_stream_id,
  output logic                    ret_slot_end
);

  logic        rx_request_seen;
  logic        rx_ack_seen;
  logic        phy_reset_n_seen;
  logic        rx_reset_pending;
  logic        hold;
  logic [7:0]  write_gray_seen;
  logic [7:0]  write_pointer_seen;
  logic [7:0]  write_pointer;
  logic [6:0]  quiet_cycles;
  logic        drain;
  logic [7:0]  read_pointer;
  logic [7:0]  read_pointer_next;
  logic [7:0]  fill_stay;
  logic [7:0]  fill_advance;
  logic        nonempty;
  logic        below_low;
  logic        above_high;
  logic        strobe;
  logic        boundary;
  logic        pop;
  logic        idle_drop;
  logic        advance;
  logic        read_valid;
  logic        head_valid;
  logic        head_idle;
  logic        pop_read;
  logic        pop_data;
  logic [63:0] entry_data;
  logic [14:0] entry_tag;
  logic        entry_return;
  logic [7:0]  stream_id;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Synchronize the rx side's reset handshake
  sync_bit u_rx_request_sync (
    .clk(clk),
    .data_in(rx_request),
    .data_out(rx_request_seen)
  );

  sync_bit u_rx_ack_sync (
    .clk(clk),
    .data_in(rx_ack),
    .data_out(rx_ack_seen)
  );

  // See a PHY reset at once
  // The rx side raises its request only after its own reset synchronizer, so
  // the core side also watches phy_rst_n and stops returning entries at once.
  sync_bit u_phy_reset_sync (
    .clk(clk),
    .data_in(phy_rst_n),
    .data_out(phy_reset_n_seen)
  );

  // Keep the rx reset visible until its request arrives
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rx_reset_pending <= 1'b0;
    end else begin
      rx_reset_pending <= !phy_reset_n_seen || (rx_reset_pending && !rx_request_seen);
    end
  end

  assign rx_in_reset = rx_reset_pending || rx_request_seen;

  // Hold the request until the rx side has seen it
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_request <= 1'b1;
    end else if (rx_ack_seen) begin
      core_request <= 1'b0;
    end
  end

  // Stay in reset while either side's request is live
  always_ff @(posedge clk) begin
    hold <= !core_reset_n || core_request || rx_in_reset || rx_ack_seen;
  end

  // Acknowledge once the pointers are held clear
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= rx_request_seen && hold;
    end
  end

  // Synchronize the write pointer
  for (genvar i = 0; i < 8; i++) begin : g_write_sync
    sync_bit u_write_sync (
      .clk(clk),
      .data_in(write_gray[i]),
      .data_out(write_gray_seen[i])
    );
  end

  assign write_pointer_seen = gray_to_binary(write_gray_seen);

  always_ff @(posedge clk) begin
    if (hold) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_seen;
    end
  end

  // Drain once the writer has been quiet for 64 cycles
  always_ff @(posedge clk) begin
    if (hold || write_pointer_seen != write_pointer) begin
      quiet_cycles <= '0;
      drain <= 1'b0;
    end else if (!drain) begin
      quiet_cycles <= quiet_cycles + 7'd1;
      drain <= quiet_cycles == 7'(DRAIN_IDLE_CYCLES - 1);
    end
  end

  // Register the strobe at the lane edge
  always_ff @(posedge clk) begin
    if (hold) begin
      strobe <= 1'b0;
    end else begin
      strobe <= rd_strobe;
    end
  end

  // Decide between insert, pop and idle drop
  assign head_idle = head_valid && entry_tag[TAG_KIND +: 2] == KIND_IDLE;
  assign pop = strobe && nonempty && !(boundary && below_low && !drain);
  assign idle_drop = !strobe && head_idle && above_high;
  assign advance = pop || idle_drop;
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (hold) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Precompute the fill compares for either outcome
  assign fill_stay = write_pointer - read_pointer;
  assign fill_advance = write_pointer + ~read_pointer;

  always_ff @(posedge clk) begin
    if (hold) begin
      nonempty <= 1'b0;
      below_low <= 1'b0;
      above_high <= 1'b0;
    end else if (advance) begin
      nonempty <= fill_advance != 8'd0;
      below_low <= fill_advance < {1'b0, low_mark};
      above_high <= fill_advance > {1'b0, high_mark};
    end else begin
      nonempty <= fill_stay != 8'd0;
      below_low <= fill_stay < {1'b0, low_mark};
      above_high <= fill_stay > {1'b0, high_mark};
    end
  end

  // Read the head every cycle
  // The data register then shows the head's kind, so an idle head can be dropped between strobes.
  assign eb_read_enable = !hold;
  assign eb_read_addr = read_pointer[6:0];

  // Track whether the data register holds the current head
  always_ff @(posedge clk) begin
    if (hold) begin
      read_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_valid <= nonempty && !advance;
      head_valid <= read_valid && !advance;
    end
  end

  // Note the slot boundary from the popped entry's tag
  // The macro output feeds only this short cone, so the boundary is known before the next strobe.
  always_ff @(posedge clk) begin
    if (hold || idle_drop) begin
      boundary <= 1'b1;
    end else if (pop_read) begin
      boundary <= eb_read_tag[TAG_SLOT_END] || eb_read_tag[TAG_KIND];
    end
  end

  // Follow the pop to the output
  always_ff @(posedge clk) begin
    if (hold) begin
      pop_read <= 1'b0;
      pop_data <= 1'b0;
    end else begin
      pop_read <= pop;
      pop_data <= pop_read;
    end
  end

  // Register the macro outputs beside the macros
  always_ff @(posedge clk) begin
    if (hold) begin
      entry_data <= '0;
      entry_tag <= '0;
    end else begin
      entry_data <= eb_read_data;
      entry_tag <= eb_read_tag[14:0];
    end
  end

  // Look up the stream ID
  always_comb begin
    stream_id = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      stream_id |= stream_map[c * 8 +: 8] & {8{entry_tag[TAG_CONTEXT +: CONTEXT_BITS] == CONTEXT_BITS'(c)}};
    end
  end

  // Drive the lane output register
  assign entry_return = pop_data && entry_tag[TAG_KIND +: 2] != KIND_IDLE;

  always_ff @(posedge clk) begin
    if (hold) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= entry_return;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      ret_kind <= '0;
      ret_data <= '0;
      ret_keep <= '0;
      ret_flags <= '0;
      ret_error <= 1'b0;
      ret_context <= '0;
      ret_stream_id <= '0;
      ret_slot_end <= 1'b0;
    end else if (entry_return) begin
      ret_kind <= entry_tag[TAG_KIND +: 2];
      ret_data <= entry_data;
      ret_keep <= entry_tag[TAG_KEEP +: 2];
      ret_flags <= entry_tag[TAG_FLAGS +: 4];
      ret_error <= entry_tag[TAG_ERROR];
      ret_context <= entry_tag[TAG_CONTEXT +: CONTEXT_BITS];
      ret_stream_id <= stream_id;
      ret_slot_end <= entry_tag[TAG_SLOT_END];
    end
  end

endmodule
