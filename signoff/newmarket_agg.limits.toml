# newmarket_agg: the top level of Newmarket-AGG.
# Limits from the specification.

kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000 of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "hs"
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Core clock sources: PLL A for HS, PLL B for LS
[[timing.clock]]
name = ["core_a*"]
modes = ["hs", "ls", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_b*"]
modes = ["hs", "ls", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# PHY recovered and local word clocks
[[timing.clock]]
name = ["rx_clk*", "ref_clk*", "phy*_rx_clk", "phy*_ref_clk"]
modes = ["hs", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["rx_clk*", "ref_clk*", "phy*_rx_clk", "phy*_ref_clk"]
modes = ["ls"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Register port clock
[[timing.clock]]
name = ["cfg_clk*"]
modes = ["hs", "ls", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk*"]
modes = ["hs", "ls", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY data and lock, launched on rx_clk
[[timing.port]]
name = ["phy*_data", "phy*_lock"]
modes = ["hs", "ls"]
input_pct = [0, 40]

# ISP ready arrives late, from across the die
[[timing.port]]
name = ["isp_ready"]
modes = ["hs", "ls"]
input_pct = [0, 55]

# ISP stream outputs
[[timing.port]]
name = ["isp_*"]
modes = ["hs", "ls"]
output_pct = [0, 50]

# Bypass port to the safety island
[[timing.port]]
name = ["safety_*"]
modes = ["hs", "ls"]
output_pct = [0, 45]

# Register port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["hs", "ls"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput under a full four-lane load in either mode: payload delivered
# at the ISP port as a percentage of payload offered (FIGURE throughput_pct)
[[goal]]
figure = "bench_min_throughput_pct"
min = 100

# Bypass latency without contention, in core cycles from the elastic-buffer
# read to the bypass port (FIGURE bypass_latency_cycles)
[[goal]]
figure = "bench_max_bypass_latency_cycles"
max = 7

# Outline at RTL freeze: the notched die whose core holds the four
# partitions, six SRAMs and the top's own cells at 52% utilization,
# 443.88 x 207.36 um as a bounding box
[[goal]]
figure = "die_area_um2"
max = 92050
