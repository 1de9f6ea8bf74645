// Four-state reset bench
`timescale 1ns / 1ps

module four_state_tb;

  // The window opens at the fourth cfg_clk edge after the last release. Every
  // reset leaves through a three-stage synchronizer and cfg_clk is the slowest
  // clock, so by then every domain has run at least one edge out of reset.
  localparam int OPEN_EDGES = 4;
  localparam int CHECK_CYCLES = 2048;
  localparam int CORE_CONTROLS = 18;

  // Reset lengths from the specification's table, in ns
  localparam real CORE_RESET_NS = 40.0;
  localparam real PHY_RESET_NS = 40.0;
  localparam real CFG_RESET_NS = 80.0;

  string mode_name;
  bit low_speed;
  real lane_period_ns;

  // Clocks
  logic core_a_clk = 1'b0;
  logic core_b_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic [3:0] ref_clk = '0;

  initial begin
    #0.137;
    forever #0.5 core_a_clk = ~core_a_clk;
  end

  initial begin
    #0.311;
    forever #1.0 core_b_clk = ~core_b_clk;
  end

  initial begin
    #0.523;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Give every lane clock its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.05 + 0.29 * lane);
      forever #(lane_period_ns / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end

    initial begin
      #(0.71 + 0.17 * lane);
      forever #(lane_period_ns / 2.0) ref_clk[lane] = ~ref_clk[lane];
    end
  end

  // Idle inputs
  logic        core_clk_sel;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  phy_rst_n = '0;
  logic [3:0]  phy_lock = '0;
  logic [31:0] phy_data = '0;
  logic        isp_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  logic        isp_valid;
  logic [63:0] isp_data;
  logic [7:0]  isp_stream_id;
  logic [3:0]  isp_line_flags;
  logic [1:0]  isp_keep;
  logic        isp_error;
  logic        safety_valid;
  logic [31:0] safety_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [19:0] scan_out;

  newmarket_agg dut (
    .phy0_rx_clk(rx_clk[0]), .phy0_ref_clk(ref_clk[0]), .phy0_data(phy_data),
    .phy0_lock(phy_lock[0]), .phy0_rst_n(phy_rst_n[0]),
    .phy1_rx_clk(rx_clk[1]), .phy1_ref_clk(ref_clk[1]), .phy1_data(phy_data),
    .phy1_lock(phy_lock[1]), .phy1_rst_n(phy_rst_n[1]),
    .phy2_rx_clk(rx_clk[2]), .phy2_ref_clk(ref_clk[2]), .phy2_data(phy_data),
    .phy2_lock(phy_lock[2]), .phy2_rst_n(phy_rst_n[2]),
    .phy3_rx_clk(rx_clk[3]), .phy3_ref_clk(ref_clk[3]), .phy3_data(phy_data),
    .phy3_lock(phy_lock[3]), .phy3_rst_n(phy_rst_n[3]),
    .isp_valid(isp_valid), .isp_ready(isp_ready), .isp_data(isp_data),
    .isp_stream_id(isp_stream_id), .isp_line_flags(isp_line_flags),
    .isp_keep(isp_keep), .isp_error(isp_error),
    .safety_valid(safety_valid), .safety_data(safety_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .core_a_clk(core_a_clk), .core_b_clk(core_b_clk),
    .core_clk_sel(core_clk_sel), .core_rst_n(core_rst_n),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Controls in the core domain, the lane channels by hierarchical reference
  wire core_clk = dut.core_clk;
  wire register_clk = dut.register_clk;
  wire [CORE_CONTROLS-1:0] core_controls = {
    dut.reg_ack, dut.reg_req, dut.ret_valid, dut.rd_strobe, safety_valid, isp_valid
  };

  string control_names [CORE_CONTROLS + 1];

  initial begin
    control_names[0] = "isp_valid";
    control_names[1] = "safety_valid";
    for (int lane = 0; lane < 4; lane++) begin
      control_names[2 + lane] = $sformatf("rd_strobe[%0d]", lane);
      control_names[6 + lane] = $sformatf("ret_valid[%0d]", lane);
      control_names[10 + lane] = $sformatf("reg_req[%0d]", lane);
      control_names[14 + lane] = $sformatf("reg_ack[%0d]", lane);
    end
    control_names[CORE_CONTROLS] = "cfg_ack";
  end

  // Count clean rising edges from time zero; an unknown clock counts nothing
  int core_edges = 0;
  int cfg_edges = 0;
  logic core_clk_before = 1'bx;
  logic register_clk_before = 1'bx;
  event core_fall;
  event register_rise;
  event register_fall;

  always @(core_clk) begin
    if (core_clk_before === 1'b0 && core_clk === 1'b1) core_edges++;
    if (core_clk_before === 1'b1 && core_clk === 1'b0) -> core_fall;
    core_clk_before = core_clk;
  end

  always @(register_clk) begin
    if (register_clk_before === 1'b0 && register_clk === 1'b1) begin
      cfg_edges++;
      -> register_rise;
    end
    if (register_clk_before === 1'b1 && register_clk === 1'b0) -> register_fall;
    register_clk_before = register_clk;
  end

  // Per control: last edge sampled unknown, and the time of the sample after it
  int last_unknown [CORE_CONTROLS + 1];
  real known_since [CORE_CONTROLS + 1];
  int window_unknown [CORE_CONTROLS + 1];
  bit ever_sampled [CORE_CONTROLS + 1];
  bit window_open = 1'b0;
  int window_cycles = 0;
  int failures = 0;

  initial begin
    for (int index = 0; index <= CORE_CONTROLS; index++) begin
      last_unknown[index] = 0;
      known_since[index] = -1.0;
      window_unknown[index] = 0;
      ever_sampled[index] = 1'b0;
    end
  end

  task automatic sample(int index, logic value, int edge_number);
    if ($isunknown(value)) begin
      last_unknown[index] = edge_number;
      known_since[index] = -1.0;
      if (window_open) begin
        if (window_unknown[index] == 0)
          $display("[%0.3f ns] FAIL %s is %b inside the window", $realtime,
                   control_names[index], value);
        window_unknown[index]++;
      end
    end else if (known_since[index] < 0.0) begin
      known_since[index] = $realtime;
    end
    ever_sampled[index] = 1'b1;
  endtask

  // Sample mid-cycle, away from the edges
  int data_while_valid = 0;

  always @(core_fall) begin
    for (int index = 0; index < CORE_CONTROLS; index++)
      sample(index, core_controls[index], core_edges);
    if (window_open) begin
      if (isp_valid === 1'b1 &&
          $isunknown({isp_data, isp_stream_id, isp_line_flags, isp_keep, isp_error})) begin
        $display("[%0.3f ns] FAIL isp_data or its sideband unknown while isp_valid is 1", $realtime);
        data_while_valid++;
      end
      if (safety_valid === 1'b1 && $isunknown(safety_data)) begin
        $display("[%0.3f ns] FAIL safety_data unknown while safety_valid is 1", $realtime);
        data_while_valid++;
      end
      window_cycles++;
    end
  end

  always @(register_fall) begin
    sample(CORE_CONTROLS, cfg_ack, cfg_edges);
    if (window_open && cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
      $display("[%0.3f ns] FAIL cfg_rdata unknown while cfg_ack is 1", $realtime);
      data_while_valid++;
    end
  end

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

  task automatic report_data();
    $display("data   isp_data        %0d of 64 bits unknown", unknown_bits(isp_data, 64));
    $display("data   isp_stream_id   %0d of 8 bits unknown", unknown_bits(64'(isp_stream_id), 8));
    $display("data   isp_line_flags  %0d of 4 bits unknown", unknown_bits(64'(isp_line_flags), 4));
    $display("data   isp_keep        %0d of 2 bits unknown", unknown_bits(64'(isp_keep), 2));
    $display("data   isp_error       %0d of 1 bits unknown", unknown_bits(64'(isp_error), 1));
    $display("data   safety_data     %0d of 32 bits unknown", unknown_bits(64'(safety_data), 32));
    $display("data   cfg_rdata       %0d of 32 bits unknown", unknown_bits(64'(cfg_rdata), 32));
    $display("data   scan_out        %0d of 20 bits unknown", unknown_bits(64'(scan_out), 20));
  endtask

  task automatic report_controls();
    for (int index = 0; index <= CORE_CONTROLS; index++) begin
      string clock_name;
      clock_name = index == CORE_CONTROLS ? "cfg_clk" : "core_clk";
      if (!ever_sampled[index] || known_since[index] < 0.0) begin
        $display("control %-14s never settled (unknown at %s edge %0d)", control_names[index],
                 clock_name, last_unknown[index]);
        failures++;
      end else begin
        $display("control %-14s known from %s edge %0d (%0.3f ns)", control_names[index],
                 clock_name, last_unknown[index] + 1, known_since[index]);
      end
      if (window_unknown[index] > 0) begin
        $display("control %-14s unknown in %0d window samples", control_names[index],
                 window_unknown[index]);
        failures++;
      end
    end
  endtask

  // Time limit: the window must close even in LS
  initial begin
    #(CFG_RESET_NS + 100.0 + 3.0 * CHECK_CYCLES * 2.0);
    $display("[%0.3f ns] FAIL time limit: %0d of %0d window cycles on core_clk", $realtime,
             window_cycles, CHECK_CYCLES);
    report_controls();
    $display("FOUR-STATE FAIL %s", mode_name);
    $finish;
  end

  initial begin
    low_speed = $test$plusargs("ls");
    mode_name = low_speed ? "ls" : "hs";
    lane_period_ns = low_speed ? 5.0 : 2.5;
    core_clk_sel = low_speed;
    $display("[%0.3f ns] mode %s: core_clk_sel %b, lane clocks %0.1f ns, all state starts unknown",
             $realtime, mode_name, core_clk_sel, lane_period_ns);

    // Release each reset after its minimum length
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    $display("[%0.3f ns] core_rst_n released after core_clk edge %0d", $realtime, core_edges);
    phy_rst_n = '1;
    $display("[%0.3f ns] phyN_rst_n released", $realtime);
    #(CFG_RESET_NS - PHY_RESET_NS);
    cfg_rst_n = 1'b1;
    $display("[%0.3f ns] cfg_rst_n released after cfg_clk edge %0d, core_clk edge %0d", $realtime,
             cfg_edges, core_edges);

    // Open the window and hold it for the full count
    repeat (OPEN_EDGES) @(register_rise);
    window_open = 1'b1;
    $display("[%0.3f ns] window open at cfg_clk edge %0d, core_clk edge %0d", $realtime,
             cfg_edges, core_edges);
    while (window_cycles < CHECK_CYCLES) begin
      @(core_fall);
      if (window_cycles % 512 == 0 && window_cycles > 0)
        $display("[%0.3f ns] %0d window cycles", $realtime, window_cycles);
    end
    window_open = 1'b0;
    $display("[%0.3f ns] window closed after %0d core cycles, core_clk edge %0d", $realtime,
             window_cycles, core_edges);

    report_controls();
    report_data();
    if (data_while_valid > 0) begin
      $display("FAIL data unknown while its valid was 1 in %0d samples", data_while_valid);
      failures++;
    end
    if (failures == 0) $display("FOUR-STATE PASS %s", mode_name);
    else $display("FOUR-STATE FAIL %s", mode_name);
    $finish;
  end

endmodule
