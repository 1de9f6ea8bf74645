// Lane partition

module agg_lane
  import agg_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    ref_clk,
  input  logic [31:0]             phy_data,
  input  logic                    phy_lock,
  input  logic                    phy_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    rd_strobe,
  output logic                    ret_valid,
  output logic [1:0]              ret_kind,
  output logic [63:0]             ret_data,
  output logic [1:0]              ret_keep,
  output logic [3:0]              ret_flags,
  output logic                    ret_error,
  output logic [CONTEXT_BITS-1:0] ret_context,
  output logic [7:0]              ret_stream_id,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // Clocks and resets
  logic lane_clk;
  logic rx_rst_n;
  logic core_reset_n;
  logic rx_hold;
  logic rx_request;
  logic rx_ack;
  logic core_request;
  logic core_ack;
  logic rx_in_reset;

  // Front end to packer
  logic [31:0]             word;
  logic                    word_header;
  logic                    word_payload;
  logic                    word_first;
  logic                    word_last;
  logic                    word_trailer;
  logic                    word_idle;
  logic [CONTEXT_BITS-1:0] slot_context;
  logic                    slot_reserved;
  logic                    slot_deliver;
  logic                    delivering;
  logic                    loss;
  logic                    lock_loss;
  logic                    in_sync;
  logic                    crc_match;

  // Packer to elastic buffer
  logic        entry_valid;
  logic [63:0] entry_data;
  logic [14:0] entry_tag;

  // Schedule table
  logic        sched_enable;
  logic        sched_write;
  logic [5:0]  sched_addr;
  logic [20:0] sched_wdata;
  logic [20:0] sched_rdata;
  logic        access_request;
  logic        access_write;
  logic [5:0]  access_slot;
  logic [20:0] access_wdata;
  logic        access_grant;

  // Elastic buffer
  logic [7:0]  write_gray;
  logic [7:0]  read_gray;
  logic        eb_write_enable;
  logic [6:0]  eb_write_addr;
  logic [63:0] eb_write_data;
  logic [63:0] eb_write_tag;
  logic        eb_read_enable;
  logic [6:0]  eb_read_addr;
  logic [63:0] eb_read_data;
  logic [63:0] eb_read_tag;

  // Registers and counters
  logic                    sync_enable;
  logic [6:0]              low_mark;
  logic [6:0]              high_mark;
  logic [CONTEXTS*8-1:0]   stream_map;
  logic                    ret_slot_end;
  logic [CONTEXT_BITS-1:0] stats_context;
  logic                    stats_busy;
  logic [31:0]             words_value;
  logic [31:0]             frames_value;
  logic [31:0]             errors_value;
  logic                    rx_access;
  logic                    rx_access_sched;
  logic                    rx_access_write;
  logic [5:0]              rx_access_index;
  logic [20:0]             rx_access_wdata;
  logic                    rx_access_ack;
  logic [31:0]             rx_access_result;
  logic [CONTEXT_BITS-1:0] drop_select;
  logic [31:0]             drop_value;
  logic                    drop_busy;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  lane_clocking u_clocking (
    .rx_clk(rx_clk),
    .ref_clk(ref_clk),
    .phy_lock(phy_lock),
    .phy_rst_n(phy_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .lane_clk(lane_clk),
    .rx_rst_n(rx_rst_n),
    .core_reset_n(core_reset_n)
  );

  // Rx side
  lane_front u_front (
    .clk(lane_clk),
    .hold(rx_hold),
    .phy_data(phy_data),
    .phy_lock(phy_lock),
    .sync_enable(sync_enable),
    .sched_enable(sched_enable),
    .sched_write(sched_write),
    .sched_addr(sched_addr),
    .sched_wdata(sched_wdata),
    .sched_rdata(sched_rdata),
    .access_request(access_request),
    .access_write(access_write),
    .access_slot(access_slot),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .word(word),
    .word_header(word_header),
    .word_payload(word_payload),
    .word_first(word_first),
    .word_last(word_last),
    .word_trailer(word_trailer),
    .word_idle(word_idle),
    .crc_match(crc_match),
    .slot_context(slot_context),
    .slot_reserved(slot_reserved),
    .slot_deliver(slot_deliver),
    .delivering(delivering),
    .loss(loss),
    .lock_loss(lock_loss),
    .in_sync(in_sync)
  );

  mem_sched_64x21 u_sched (
    .clk(lane_clk),
    .enable(sched_enable),
    .write(sched_write),
    .addr(sched_addr),
    .wdata(sched_wdata),
    .rdata(sched_rdata)
  );

  lane_pack u_pack (
    .clk(lane_clk),
    .hold(rx_hold),
    .word(word),
    .word_header(word_header),
    .word_payload(word_payload),
    .word_first(word_first),
    .word_last(word_last),
    .word_trailer(word_trailer),
    .word_idle(word_idle),
    .slot_context(slot_context),
    .slot_reserved(slot_reserved),
    .slot_deliver(slot_deliver),
    .delivering(delivering),
    .loss(loss),
    .lock_loss(lock_loss),
    .crc_match(crc_match),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .entry_tag(entry_tag)
  );

  lane_eb_write u_eb_write (
    .clk(lane_clk),
    .rx_rst_n(rx_rst_n),
    .core_request(core_request),
    .core_ack(core_ack),
    .rx_request(rx_request),
    .rx_ack(rx_ack),
    .hold(rx_hold),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .entry_tag(entry_tag),
    .write_gray(write_gray),
    .read_gray(read_gray),
    .eb_write_enable(eb_write_enable),
    .eb_write_addr(eb_write_addr),
    .eb_write_data(eb_write_data),
    .eb_write_tag(eb_write_tag),
    .drop_select(drop_select),
    .drop_value(drop_value),
    .drop_busy(drop_busy)
  );

  lane_rx_access u_rx_access (
    .clk(lane_clk),
    .hold(rx_hold),
    .request(rx_access),
    .request_sched(rx_access_sched),
    .request_write(rx_access_write),
    .request_index(rx_access_index),
    .request_wdata(rx_access_wdata),
    .ack(rx_access_ack),
    .result(rx_access_result),
    .sched_request(access_request),
    .sched_write(access_write),
    .sched_slot(access_slot),
    .sched_wdata(access_wdata),
    .sched_grant(access_grant),
    .sched_rdata(sched_rdata),
    .drop_select(drop_select),
    .drop_value(drop_value),
    .drop_busy(drop_busy)
  );

  // Elastic buffer macros
  mem_dual_128x64 u_eb_data (
    .write_clk(lane_clk),
    .write_enable(eb_write_enable),
    .write_addr(eb_write_addr),
    .write_data(eb_write_data),
    .read_clk(core_clk),
    .read_enable(eb_read_enable),
    .read_addr(eb_read_addr),
    .read_data(eb_read_data)
  );

  mem_dual_128x64 u_eb_tag (
    .write_clk(lane_clk),
    .write_enable(eb_write_enable),
    .write_addr(eb_write_addr),
    .write_data(eb_write_tag),
    .read_clk(core_clk),
    .read_enable(eb_read_enable),
    .read_addr(eb_read_addr),
    .read_data(eb_read_tag)
  );

  // Core side
  lane_eb_read u_eb_read (
    .clk(core_clk),
    .core_reset_n(core_reset_n),
    .phy_rst_n(phy_rst_n),
    .rx_request(rx_request),
    .rx_ack(rx_ack),
    .core_request(core_request),
    .core_ack(core_ack),
    .rx_in_reset(rx_in_reset),
    .write_gray(write_gray),
    .read_gray(read_gray),
    .eb_read_enable(eb_read_enable),
    .eb_read_addr(eb_read_addr),
    .eb_read_data(eb_read_data),
    .eb_read_tag(eb_read_tag),
    .rd_strobe(rd_strobe),
    .low_mark(low_mark),
    .high_mark(high_mark),
    .stream_map(stream_map),
    .ret_valid(ret_valid),
    .ret_kind(ret_kind),
    .ret_data(ret_data),
    .ret_keep(ret_keep),
    .ret_flags(ret_flags),
    .ret_error(ret_error),
    .ret_context(ret_context),
    .ret_stream_id(ret_stream_id),
    .ret_slot_end(ret_slot_end)
  );

  lane_stats u_stats (
    .clk(core_clk),
    .core_reset_n(core_reset_n),
    .update_valid(ret_valid),
    .update_context(ret_context),
    .update_keep(ret_keep),
    .update_frame_end(ret_flags[FLAG_FRAME_END]),
    .update_crc_error(ret_slot_end && ret_error),
    .read_context(stats_context),
    .busy(stats_busy),
    .words_value(words_value),
    .frames_value(frames_value),
    .errors_value(errors_value)
  );

  lane_regs u_regs (
    .clk(core_clk),
    .core_reset_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .sync_enable(sync_enable),
    .low_mark(low_mark),
    .high_mark(high_mark),
    .stream_map(stream_map),
    .phy_lock(phy_lock),
    .rx_in_sync(in_sync),
    .rx_in_reset(rx_in_reset),
    .stats_context(stats_context),
    .stats_busy(stats_busy),
    .words_value(words_value),
    .frames_value(frames_value),
    .errors_value(errors_value),
    .rx_request(rx_access),
    .rx_request_sched(rx_access_sched),
    .rx_request_write(rx_access_write),
    .rx_request_index(rx_access_index),
    .rx_request_wdata(rx_access_wdata),
    .rx_ack(rx_access_ack),
    .rx_result(rx_access_result)
  );

endmodule
