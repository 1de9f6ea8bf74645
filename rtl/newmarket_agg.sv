// Newmarket-AGG top level

module newmarket_agg
  import agg_pkg::*;
(
  input  logic        phy0_rx_clk,
  input  logic        phy0_ref_clk,
  input  logic [31:0] phy0_data,
  input  logic        phy0_lock,
  input  logic        phy0_rst_n,
  input  logic        phy1_rx_clk,
  input  logic        phy1_ref_clk,
  input  logic [31:0] phy1_data,
  input  logic        phy1_lock,
  input  logic        phy1_rst_n,
  input  logic        phy2_rx_clk,
  input  logic        phy2_ref_clk,
  input  logic [31:0] phy2_data,
  input  logic        phy2_lock,
  input  logic        phy2_rst_n,
  input  logic        phy3_rx_clk,
  input  logic        phy3_ref_clk,
  input  logic [31:0] phy3_data,
  input  logic        phy3_lock,
  input  logic        phy3_rst_n,

  output logic        isp_valid,
  input  logic        isp_ready,
  output logic [63:0] isp_data,
  output logic [7:0]  isp_stream_id,
  output logic [3:0]  isp_line_flags,
  output logic [1:0]  isp_keep,
  output logic        isp_error,

  output logic        safety_valid,
  output logic [31:0] safety_data,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        core_a_clk,
  input  logic        core_b_clk,
  input  logic        core_clk_sel,
  input  logic        core_rst_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_clk;
  logic core_reset_n;
  logic register_clk;
  logic register_reset_n;
  logic register_core_reset_n;

  // Clocks and reset release
  agg_clocking u_clocking (
    .core_a_clk(core_a_clk),
    .core_b_clk(core_b_clk),
    .core_clk_sel(core_clk_sel),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .register_clk(register_clk),
    .register_reset_n(register_reset_n),
    .register_core_reset_n(register_core_reset_n)
  );

  // Top chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0000;

  // Lane channels
  logic [3:0]              rd_strobe;
  logic [3:0]              ret_valid;
  logic [1:0]              ret_kind [4];
  logic [63:0]             ret_data [4];
  logic [1:0]              ret_keep [4];
  logic [3:0]              ret_flags [4];
  logic [3:0]              ret_error;
  logic [CONTEXT_BITS-1:0] ret_context [4];
  logic [7:0]              ret_stream_id [4];
  logic [3:0]              reg_req;
  logic [3:0]              reg_write;
  logic [11:0]             reg_addr [4];
  logic [31:0]             reg_wdata [4];
  logic [3:0]              reg_ack;
  logic [31:0]             reg_rdata [4];

  // Lane partitions, lane 0 at the west
  agg_lane u_lane0 (
    .rx_clk(phy0_rx_clk),
    .ref_clk(phy0_ref_clk),
    .phy_data(phy0_data),
    .phy_lock(phy0_lock),
    .phy_rst_n(phy0_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .rd_strobe(rd_strobe[0]),
    .ret_valid(ret_valid[0]),
    .ret_kind(ret_kind[0]),
    .ret_data(ret_data[0]),
    .ret_keep(ret_keep[0]),
    .ret_flags(ret_flags[0]),
    .ret_error(ret_error[0]),
    .ret_context(ret_context[0]),
    .ret_stream_id(ret_stream_id[0]),
    .reg_req(reg_req[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0])
  );

  agg_lane u_lane1 (
    .rx_clk(phy1_rx_clk),
    .ref_clk(phy1_ref_clk),
    .phy_data(phy1_data),
    .phy_lock(phy1_lock),
    .phy_rst_n(phy1_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rd_strobe(rd_strobe[1]),
    .ret_valid(ret_valid[1]),
    .ret_kind(ret_kind[1]),
    .ret_data(ret_data[1]),
    .ret_keep(ret_keep[1]),
    .ret_flags(ret_flags[1]),
    .ret_error(ret_error[1]),
    .ret_context(ret_context[1]),
    .ret_stream_id(ret_stream_id[1]),
    .reg_req(reg_req[1]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1])
  );

  agg_lane u_lane2 (
    .rx_clk(phy2_rx_clk),
    .ref_clk(phy2_ref_clk),
    .phy_data(phy2_data),
    .phy_lock(phy2_lock),
    .phy_rst_n(phy2_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rd_strobe(rd_strobe[2]),
    .ret_valid(ret_valid[2]),
    .ret_kind(ret_kind[2]),
    .ret_data(ret_data[2]),
    .ret_keep(ret_keep[2]),
    .ret_flags(ret_flags[2]),
    .ret_error(ret_error[2]),
    .ret_context(ret_context[2]),
    .ret_stream_id(ret_stream_id[2]),
    .reg_req(reg_req[2]),
    .reg_write(reg_write[2]),
    .reg_addr(reg_addr[2]),
    .reg_wdata(reg_wdata[2]),
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[2])
  );

  agg_lane u_lane3 (
    .rx_clk(phy3_rx_clk),
    .ref_clk(phy3_ref_clk),
    .phy_data(phy3_data),
    .phy_lock(phy3_lock),
    .phy_rst_n(phy3_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rd_strobe(rd_strobe[3]),
    .ret_valid(ret_valid[3]),
    .ret_kind(ret_kind[3]),
    .ret_data(ret_data[3]),
    .ret_keep(ret_keep[3]),
    .ret_flags(ret_flags[3]),
    .ret_error(ret_error[3]),
    .ret_context(ret_context[3]),
    .ret_stream_id(ret_stream_id[3]),
    .reg_req(reg_req[3]),
    .reg_write(reg_write[3]),
    .reg_addr(reg_addr[3]),
    .reg_wdata(reg_wdata[3]),
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[3])
  );

  // Register port and decode
  logic                    access_start;
  logic                    access_write;
  logic [15:2]             access_addr;
  logic [31:0]             access_wdata;
  logic                    response_valid;
  logic [31:0]             response_rdata;
  logic                    run;
  logic                    active_table;
  logic                    swap_request;
  logic                    swap_done;
  logic                    table_enable;
  logic                    table_write;
  logic [7:0]              table_index;
  logic [31:0]             table_wdata;
  logic [31:0]             table_rdata;
  logic                    counter_request;
  logic [1:0]              counter_lane;
  logic [CONTEXT_BITS-1:0] counter_context;
  logic                    counter_frames;
  logic                    counter_done;
  logic [31:0]             counter_rdata;
  logic [31:0]             stage_drops [4];

  agg_reg_port u_reg_port (
    .register_clk(register_clk),
    .register_reset_n(register_reset_n),
    .register_core_reset_n(register_core_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata)
  );

  agg_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .run(run),
    .active_table(active_table),
    .swap_request(swap_request),
    .swap_done(swap_done),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .counter_request(counter_request),
    .counter_lane(counter_lane),
    .counter_context(counter_context),
    .counter_frames(counter_frames),
    .counter_done(counter_done),
    .counter_rdata(counter_rdata),
    .stage_drops(stage_drops),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Output schedule
  logic [31:0] active_entry;

  agg_out_sched u_out_sched (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .active_entry(active_entry),
    .active_table(active_table),
    .swap_request(swap_request),
    .swap_done(swap_done),
    .access_enable(table_enable),
    .access_write(table_write),
    .access_index(table_index),
    .access_wdata(table_wdata),
    .access_rdata(table_rdata)
  );

  // Strobes and returns
  logic                    bypass_credit;
  logic                    strobe_issued;
  logic                    return_expected;
  logic                    bypass_valid;
  logic                    bypass_full;
  logic [63:0]             bypass_data;
  logic                    entry_valid;
  logic                    entry_abort;
  logic [63:0]             entry_data;
  logic [7:0]              entry_stream_id;
  logic [3:0]              entry_flags;
  logic [1:0]              entry_keep;
  logic                    entry_error;
  logic [1:0]              entry_lane;
  logic [CONTEXT_BITS-1:0] entry_context;

  agg_mux u_mux (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .schedule_entry(active_entry[2:0]),
    .run(run),
    .bypass_credit(bypass_credit),
    .strobe_issued(strobe_issued),
    .return_expected(return_expected),
    .rd_strobe(rd_strobe),
    .ret_valid(ret_valid),
    .ret_kind(ret_kind),
    .ret_data(ret_data),
    .ret_keep(ret_keep),
    .ret_flags(ret_flags),
    .ret_error(ret_error),
    .ret_context(ret_context),
    .ret_stream_id(ret_stream_id),
    .bypass_valid(bypass_valid),
    .bypass_full(bypass_full),
    .bypass_data(bypass_data),
    .entry_valid(entry_valid),
    .entry_abort(entry_abort),
    .entry_data(entry_data),
    .entry_stream_id(entry_stream_id),
    .entry_flags(entry_flags),
    .entry_keep(entry_keep),
    .entry_error(entry_error),
    .entry_lane(entry_lane),
    .entry_context(entry_context)
  );

  // Staging FIFO and ISP port
  logic                    entry_dropped;
  logic [1:0]              isp_lane;
  logic [CONTEXT_BITS-1:0] isp_context;

  agg_stage u_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .entry_valid(entry_valid),
    .entry_abort(entry_abort),
    .entry_data(entry_data),
    .entry_stream_id(entry_stream_id),
    .entry_flags(entry_flags),
    .entry_keep(entry_keep),
    .entry_error(entry_error),
    .entry_lane(entry_lane),
    .entry_context(entry_context),
    .entry_dropped(entry_dropped),
    .isp_ready(isp_ready),
    .isp_valid(isp_valid),
    .isp_data(isp_data),
    .isp_stream_id(isp_stream_id),
    .isp_line_flags(isp_line_flags),
    .isp_keep(isp_keep),
    .isp_error(isp_error),
    .isp_lane(isp_lane),
    .isp_context(isp_context)
  );

  // Bypass queue and safety port
  agg_bypass u_bypass (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .strobe_issued(strobe_issued),
    .return_expected(return_expected),
    .bypass_credit(bypass_credit),
    .bypass_valid(bypass_valid),
    .bypass_full(bypass_full),
    .bypass_data(bypass_data),
    .entry_high(entry_data[63:32]),
    .safety_valid(safety_valid),
    .safety_data(safety_data)
  );

  // Stream counters
  agg_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .isp_valid(isp_valid),
    .isp_ready(isp_ready),
    .isp_keep(isp_keep),
    .isp_line_flags(isp_line_flags),
    .isp_lane(isp_lane),
    .isp_context(isp_context),
    .drop_valid(entry_dropped),
    .drop_lane(entry_lane),
    .read_request(counter_request),
    .read_lane(counter_lane),
    .read_context(counter_context),
    .read_frames(counter_frames),
    .read_done(counter_done),
    .read_data(counter_rdata),
    .stage_drops(stage_drops)
  );

endmodule
