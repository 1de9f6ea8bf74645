// Rate-switch monitors on the RTL
`timescale 1ns / 1ps

module rate_switch_top;

  localparam int EXPECTED_SWITCHES = 10;

  // The bench keeps its own name, so every path below reads as in the bench
  newmarket_agg_tb newmarket_agg_tb ();

  // Limits: 45% of the faster input period
  clock_pulse_monitor #(.LABEL("core"), .LIMIT_NS(0.45), .RATE_SPLIT_NS(1.5)) u_core (
    .clk(newmarket_agg_tb.dut.u_clocking.u_core_clk_mux.clk_out)
  );

  clock_pulse_monitor #(.LABEL("lane0"), .LIMIT_NS(1.125), .RATE_SPLIT_NS(3.75)) u_lane0 (
    .clk(newmarket_agg_tb.dut.u_lane0.u_clocking.u_lane_clk_mux.clk_out)
  );

  clock_pulse_monitor #(.LABEL("lane1"), .LIMIT_NS(1.125), .RATE_SPLIT_NS(3.75)) u_lane1 (
    .clk(newmarket_agg_tb.dut.u_lane1.u_clocking.u_lane_clk_mux.clk_out)
  );

  clock_pulse_monitor #(.LABEL("lane2"), .LIMIT_NS(1.125), .RATE_SPLIT_NS(3.75)) u_lane2 (
    .clk(newmarket_agg_tb.dut.u_lane2.u_clocking.u_lane_clk_mux.clk_out)
  );

  clock_pulse_monitor #(.LABEL("lane3"), .LIMIT_NS(1.125), .RATE_SPLIT_NS(3.75)) u_lane3 (
    .clk(newmarket_agg_tb.dut.u_lane3.u_clocking.u_lane_clk_mux.clk_out)
  );

  // Count requested core switches; the bench sets the select once at time zero
  int select_changes = 0;
  int lock_changes [4] = '{0, 0, 0, 0};

  always @(newmarket_agg_tb.core_clk_sel) begin
    if ($realtime > 0.0) begin
      select_changes++;
      $display("[%0.3f ns] switch %0d: core_clk_sel %b", $realtime, select_changes,
               newmarket_agg_tb.core_clk_sel);
    end
  end

  // Lane mux selects follow lock
  always @(newmarket_agg_tb.phy_lock[0]) lock_changes[0]++;
  always @(newmarket_agg_tb.phy_lock[1]) lock_changes[1]++;
  always @(newmarket_agg_tb.phy_lock[2]) lock_changes[2]++;
  always @(newmarket_agg_tb.phy_lock[3]) lock_changes[3]++;

  final begin
    bit good;
    good = select_changes == EXPECTED_SWITCHES;
    $display("SWITCHES core_clk_sel changed %0d times, %0d expected", select_changes,
             EXPECTED_SWITCHES);
    good &= u_core.report(select_changes);
    good &= u_lane0.report(lock_changes[0]);
    good &= u_lane1.report(lock_changes[1]);
    good &= u_lane2.report(lock_changes[2]);
    good &= u_lane3.report(lock_changes[3]);
    $display("MONITOR %s", good ? "PASS" : "FAIL");
  end

endmodule
