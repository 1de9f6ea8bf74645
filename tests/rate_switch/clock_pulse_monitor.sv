// Clock pulse monitor
`timescale 1ns / 1ps

module clock_pulse_monitor #(
  parameter string LABEL = "",
  parameter real LIMIT_NS = 0.45,
  parameter real RATE_SPLIT_NS = 1.5,
  parameter int EXPECTED_CHANGES = 10,
  parameter int MIN_PULSES = 1000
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

  // Summary line; good when no pulse was narrow and every switch showed
  function automatic bit report(int select_changes);
    bit good;
    string verdict;
    good = violations == 0 && pulses >= MIN_PULSES && rate_changes == EXPECTED_CHANGES;
    verdict = "ok";
    if (!good) verdict = "FAIL";
    $display("MUX %-10s pulses %0d, narrowest high %0.3f ns at %0.3f ns, narrowest low %0.3f ns at %0.3f ns, rate changes %0d, select changes %0d, narrow pulses %0d: %s",
             LABEL, pulses, narrowest_high, narrowest_high_at, narrowest_low, narrowest_low_at,
             rate_changes, select_changes, violations, verdict);
    return good;
  endfunction

endmodule
