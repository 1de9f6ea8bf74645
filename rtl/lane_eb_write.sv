// Elastic buffer write side

module lane_eb_write
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rx_rst_n,

  // Reset handshake with the core side
  input  logic                    core_request,
  input  logic                    core_ack,
  output logic                    rx_request,
  output logic                    rx_ack,
  output logic                    hold,

  // Entries from the packer
  input  logic                    entry_valid,
  input  logic [63:0]             entry_data,
  input  logic [14:0]             entry_tag,

  // Pointers
  output logic [7:0]              write_gray,
  input  logic [7:0]              read_gray,

  // Macro write port
  output logic                    eb_write_enable,
  output logic [6:0]              eb_write_addr,
  output logic [63:0]             eb_write_data,
  output logic [63:0]             eb_write_tag,

  // Drop counter read port
  input  logic [CONTEXT_BITS-1:0] drop_select,
  output logic [31:0]             drop_value,
  output logic                    drop_busy
);

  logic                    core_request_seen;
  logic                    core_ack_seen;
  logic [7:0]              read_gray_seen;
  logic [7:0]              read_pointer;
  logic [7:0]              write_pointer;
  logic [7:0]              write_pointer_next;
  logic                    full;
  logic                    store;
  logic                    drop;
  logic [CONTEXT_BITS-1:0] entry_context;
  logic                    entry_slot_end;
  logic                    entry_idle;
  logic                    context_lost;
  logic [CONTEXTS-1:0]     lost;
  logic                    drop_pending;
  logic [CONTEXT_BITS-1:0] drop_context;
  logic [CONTEXT_BITS-1:0] counter_select;
  logic [31:0]             drop_count [CONTEXTS];

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Synchronize the core side's reset handshake
  sync_bit u_core_request_sync (
    .clk(clk),
    .data_in(core_request),
    .data_out(core_request_seen)
  );

  sync_bit u_core_ack_sync (
    .clk(clk),
    .data_in(core_ack),
    .data_out(core_ack_seen)
  );

  // Hold the request until the core side has seen it
  always_ff @(posedge clk) begin
    if (!rx_rst_n) begin
      rx_request <= 1'b1;
    end else if (core_ack_seen) begin
      rx_request <= 1'b0;
    end
  end

  // Stay in reset while either side's request is live
  always_ff @(posedge clk) begin
    hold <= !rx_rst_n || rx_request || core_request_seen || core_ack_seen;
  end

  // Acknowledge once the pointers are held clear
  always_ff @(posedge clk) begin
    if (!rx_rst_n) begin
      rx_ack <= 1'b0;
    end else begin
      rx_ack <= core_request_seen && hold;
    end
  end

  // Synchronize the read pointer
  for (genvar i = 0; i < 8; i++) begin : g_read_sync
    sync_bit u_read_sync (
      .clk(clk),
      .data_in(read_gray[i]),
      .data_out(read_gray_seen[i])
    );
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= gray_to_binary(read_gray_seen);
    end
  end

  // Store or drop the entry
  assign entry_context = entry_tag[TAG_CONTEXT +: CONTEXT_BITS];
  assign entry_slot_end = entry_tag[TAG_SLOT_END];
  assign entry_idle = entry_tag[TAG_KIND +: 2] == KIND_IDLE;
  assign full = (write_pointer[7] != read_pointer[7]) && (write_pointer[6:0] == read_pointer[6:0]);
  assign store = entry_valid && !full && !hold;
  assign drop = entry_valid && full && !hold && !entry_idle;
  assign write_pointer_next = write_pointer + {7'd0, store};

  always_comb begin
    context_lost = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_lost |= lost[c] && (entry_context == CONTEXT_BITS'(c));
    end
  end

  assign eb_write_enable = store;
  assign eb_write_addr = write_pointer[6:0];
  assign eb_write_data = entry_data;
  assign eb_write_tag = {49'd0, entry_tag[TAG_ERROR] || (entry_slot_end && context_lost), entry_tag[13:0]};

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Mark the next slot end of a context that lost an entry
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hold) begin
        lost[c] <= 1'b0;
      end else if (drop && entry_context == CONTEXT_BITS'(c)) begin
        lost[c] <= 1'b1;
      end else if (store && entry_slot_end && entry_context == CONTEXT_BITS'(c)) begin
        lost[c] <= 1'b0;
      end
    end
  end

  // Count drops through one incrementer
  always_ff @(posedge clk) begin
    if (!rx_rst_n) begin
      drop_pending <= 1'b0;
      drop_context <= '0;
    end else begin
      drop_pending <= drop;
      drop_context <= entry_context;
    end
  end

  assign counter_select = drop_pending ? drop_context : drop_select;
  assign drop_busy = drop_pending;

  always_comb begin
    drop_value = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      drop_value |= drop_count[c] & {32{counter_select == CONTEXT_BITS'(c)}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rx_rst_n) begin
        drop_count[c] <= '0;
      end else if (drop_pending && drop_context == CONTEXT_BITS'(c)) begin
        drop_count[c] <= drop_value + 32'd1;
      end
    end
  end

endmodule
