# agg_lane: the lane partition of Newmarket-AGG, placed four times.
# Limits from the specification. Port budgets of the partition follow
# the top's budgeting and are set in the implementation's configuration.

kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the planned 23,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "hs"
macro_mw.fakeram7_64x21 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Core clock at the partition pin: 1.0 GHz in HS, 500 MHz in LS
[[timing.clock]]
name = ["core_clk*"]
modes = ["hs", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk*"]
modes = ["ls"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Lane clocks: PHY recovered and local word clocks
[[timing.clock]]
name = ["rx_clk*", "ref_clk*"]
modes = ["hs", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["rx_clk*", "ref_clk*"]
modes = ["ls"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk*"]
modes = ["hs", "ls", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 88.776 x 88.83 um, which holds the partition's
# cells and three SRAMs at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 7890
