// Lane registers

module lane_regs
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,

  // Register bus
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // Control
  output logic                    sync_enable,
  output logic [6:0]              low_mark,
  output logic [6:0]              high_mark,
  output logic [CONTEXTS*8-1:0]   stream_map,

  // Status
  input  logic                    phy_lock,
  input  logic                    rx_in_sync,
  input  logic                    rx_in_reset,

  // Counters
  output logic [CONTEXT_BITS-1:0] stats_context,
  input  logic                    stats_busy,
  input  logic [31:0]             words_value,
  input  logic [31:0]             frames_value,
  input  logic [31:0]             errors_value,

  // Access to the rx side
  output logic                    rx_request,
  output logic                    rx_request_sched,
  output logic                    rx_request_write,
  output logic [5:0]              rx_request_index,
  output logic [20:0]             rx_request_wdata,
  input  logic                    rx_ack,
  input  logic [31:0]             rx_result
);

  logic        request;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        pending;
  logic        active;
  logic        lock_seen;
  logic        in_sync_seen;
  logic        rx_ack_seen;
  logic        access_missed;
  logic [5:0]  index;
  logic        is_ctrl;
  logic        is_status;
  logic        is_clear;
  logic        is_map;
  logic        is_counter;
  logic        is_drops;
  logic        is_sched;
  logic        is_rx;
  logic        rx_done;
  logic        counter_read;
  logic        complete;
  logic        missed;
  logic [7:0]  map_value;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  // Register the bus at the partition edge
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // The rx side reads these fields until its copy of the request falls, which
  // can be after a core reset, so they have no reset
  always_ff @(posedge clk) begin
    if (reg_req) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // Synchronize the status bits
  sync_bit u_lock_sync (
    .clk(clk),
    .data_in(phy_lock),
    .data_out(lock_seen)
  );

  sync_bit u_in_sync_sync (
    .clk(clk),
    .data_in(rx_in_sync),
    .data_out(in_sync_seen)
  );

  sync_bit u_rx_ack_sync (
    .clk(clk),
    .data_in(rx_ack),
    .data_out(rx_ack_seen)
  );

  // Decode the offset
  assign index = addr[7:2];
  assign is_ctrl = addr[11:2] == 10'h000;
  assign is_status = addr[11:2] == 10'h001;
  assign is_clear = addr[11:2] == 10'h002;
  assign is_map = addr[11:8] == 4'h1 && index < 6'(CONTEXTS);
  assign is_counter = addr[11:9] == 3'b001 && addr[3:2] != 2'b11 && addr[8:4] < 5'(CONTEXTS);
  assign is_drops = addr[11:8] == 4'h6 && index < 6'(CONTEXTS) && !write;
  assign is_sched = addr[11:8] == 4'h8;
  assign is_rx = is_drops || is_sched;
  assign stats_context = addr[8:4];

  // Decide when the access completes
  assign active = request || pending;
  assign rx_done = rx_request && rx_ack_seen;
  assign missed = active && is_rx && rx_in_reset;

  always_comb begin
    if (is_rx) begin
      complete = active && (rx_in_reset || rx_done);
    end else if (is_counter) begin
      complete = counter_read;
    end else begin
      complete = active;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= active && !complete;
    end
  end

  // Read a counter in a cycle without an update
  // The counter value comes from a register one cycle later.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      counter_read <= 1'b0;
    end else begin
      counter_read <= active && is_counter && !stats_busy && !counter_read;
    end
  end

  // Hold the request and its fields until the rx side answers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rx_request <= 1'b0;
    end else if (complete) begin
      rx_request <= 1'b0;
    end else if (active && is_rx && !rx_in_reset && !rx_ack_seen) begin
      rx_request <= 1'b1;
    end
  end

  assign rx_request_sched = is_sched;
  assign rx_request_write = write;
  assign rx_request_index = index;
  assign rx_request_wdata = wdata[20:0];

  // Write the core registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sync_enable <= 1'b0;
      low_mark <= LOW_MARK_RESET;
      high_mark <= HIGH_MARK_RESET;
    end else if (complete && write && is_ctrl) begin
      sync_enable <= wdata[0];
      low_mark <= wdata[14:8];
      high_mark <= wdata[22:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!core_reset_n) begin
        stream_map[c * 8 +: 8] <= '0;
      end else if (complete && write && is_map && index == 6'(c)) begin
        stream_map[c * 8 +: 8] <= wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_missed <= 1'b0;
    end else if (missed) begin
      access_missed <= 1'b1;
    end else if (complete && write && is_clear && wdata[0]) begin
      access_missed <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    map_value = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      map_value |= stream_map[c * 8 +: 8] & {8{index == 6'(c)}};
    end
  end

  always_comb begin
    case (addr[3:2])
      2'b00: counter_value = words_value;
      2'b01: counter_value = frames_value;
      default: counter_value = errors_value;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value = {9'd0, high_mark, 1'b0, low_mark, 7'd0, sync_enable};
    end else if (is_status) begin
      read_value = {28'd0, rx_in_reset, access_missed, in_sync_seen && !rx_in_reset, lock_seen};
    end else if (is_map) begin
      read_value = {24'd0, map_value};
    end else if (is_counter) begin
      read_value = counter_value;
    end else if (is_rx && !rx_in_reset) begin
      read_value = rx_result;
    end
  end

  // Acknowledge from flops
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= complete && !write ? read_value : 32'd0;
    end
  end

endmodule
