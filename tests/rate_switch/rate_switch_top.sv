// Rate-switch pulse monitor
`timescale 1ns / 1ps

module clock_pulse_monitor #(
  parameter string LABEL = "",
  parameter real LIMIT_NS = 0.45,
  parameter real RATE_SPLIT_NS = 1.5
) (
  input logic clk
);

  localparam int STABLE_PERIODS = 8;
  localparam int SHOWN_VIOLATIONS = 5;

  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  bit seen_edge = 1'b0;
  bit seen_rise = 1'b0;

  longint pulses = 0;
  int violations = 0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  realtime narrowest_high_at = 0.0;
  realtime narrowest_low_at = 0.0;

  // Output rate: fast or slow, taken as settled after a run of equal periods
  int candidate_slow = -1;
  int settled_slow = -1;
  int candidate_run = 0;
  int rate_changes = 0;

  always @(clk) begin
    real width;

    // Round to the bench's 1 ps step, so equal pulses compare equal
    width = $rtoi(($realtime - last_edge) * 1000.0 + 0.5) / 1000.0;

    // Measure the pulse that this edge ends
    if (seen_edge) begin
      pulses++;
      if (clk == 1'b0 && width < narrowest_high) begin
        narrowest_high = width;
        narrowest_high_at = $realtime;
      end
      if (clk == 1'b1 && width < narrowest_low) begin
        narrowest_low = width;
        narrowest_low_at = $realtime;
      end
      if (width < LIMIT_NS) begin
        violations++;
        if (violations <= SHOWN_VIOLATIONS && clk == 1'b1)
          $display("[%0.3f ns] PULSE %s: low pulse of %0.3f ns, limit %0.3f ns", $realtime, LABEL,
                   width, LIMIT_NS);
        if (violations <= SHOWN_VIOLATIONS && clk == 1'b0)
          $display("[%0.3f ns] PULSE %s: high pulse of %0.3f ns, limit %0.3f ns", $realtime, LABEL,
                   width, LIMIT_NS);
      end
    end
    seen_edge = 1'b1;
    last_edge = $realtime;

    // Follow the rate on rising edges
    if (clk == 1'b1) begin
      if (seen_rise) begin
        int slow;
        slow = ($realtime - last_rise > RATE_SPLIT_NS) ? 1 : 0;
        if (slow == candidate_slow) begin
          candidate_run++;
        end else begin
          candidate_slow = slow;
          candidate_run = 1;
        end
        if (candidate_run == STABLE_PERIODS && candidate_slow != settled_slow) begin
          if (settled_slow >= 0) begin
            rate_changes++;
            $display("[%0.3f ns] rate %s: now %s", $realtime, LABEL, slow ? "slow" : "fast");
          end
          settled_slow = candidate_slow;
        end
      end
      seen_rise = 1'b1;
      last_rise = $realtime;
    end
  end

endmodule

module rate_switch_top;

  localparam int EXPECTED_SWITCHES = 10;
  localparam int MIN_PULSES = 1000;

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

  function automatic bit report(string label, longint pulses, int violations, real high,
                                real low, realtime high_at, realtime low_at, int rate_changes,
                                int lock_count);
    bit good;
    string verdict;
    good = violations == 0 && pulses >= MIN_PULSES && rate_changes == EXPECTED_SWITCHES;
    verdict = "ok";
    if (!good) verdict = "FAIL";
    $display("MUX %-5s pulses %0d, narrowest high %0.3f ns at %0.3f ns, narrowest low %0.3f ns at %0.3f ns, rate changes %0d, select changes %0d, narrow pulses %0d: %s",
             label, pulses, high, high_at, low, low_at, rate_changes, lock_count, violations,
             verdict);
    return good;
  endfunction

  final begin
    bit good;
    good = select_changes == EXPECTED_SWITCHES;
    $display("SWITCHES core_clk_sel changed %0d times, %0d expected", select_changes,
             EXPECTED_SWITCHES);
    good &= report("core", u_core.pulses, u_core.violations, u_core.narrowest_high,
                   u_core.narrowest_low, u_core.narrowest_high_at, u_core.narrowest_low_at,
                   u_core.rate_changes, select_changes);
    good &= report("lane0", u_lane0.pulses, u_lane0.violations, u_lane0.narrowest_high,
                   u_lane0.narrowest_low, u_lane0.narrowest_high_at, u_lane0.narrowest_low_at,
                   u_lane0.rate_changes, lock_changes[0]);
    good &= report("lane1", u_lane1.pulses, u_lane1.violations, u_lane1.narrowest_high,
                   u_lane1.narrowest_low, u_lane1.narrowest_high_at, u_lane1.narrowest_low_at,
                   u_lane1.rate_changes, lock_changes[1]);
    good &= report("lane2", u_lane2.pulses, u_lane2.violations, u_lane2.narrowest_high,
                   u_lane2.narrowest_low, u_lane2.narrowest_high_at, u_lane2.narrowest_low_at,
                   u_lane2.rate_changes, lock_changes[2]);
    good &= report("lane3", u_lane3.pulses, u_lane3.violations, u_lane3.narrowest_high,
                   u_lane3.narrowest_low, u_lane3.narrowest_high_at, u_lane3.narrowest_low_at,
                   u_lane3.rate_changes, lock_changes[3]);
    $display("MONITOR %s", good ? "PASS" : "FAIL");
  end

endmodule
