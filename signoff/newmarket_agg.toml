# Newmarket-AGG top level: implementation settings for sign-off

include = ["signoff/newmarket_agg.limits.toml", "signoff/newmarket_agg.budgets.toml"]
design = "designs/newmarket_agg.json"
patience = 3

# The partition's views; a CI run without them judges the top alone
[vars]
lane_views = "build/flow/agg_lane/views"
lane_gds = "build/flow/agg_lane/results/asap7/agg_lane/base/6_final.gds"

[files]
synth = "build/flow/newmarket_agg/results/asap7/newmarket_agg/base/1_2_yosys.v"
odb = "build/flow/newmarket_agg/results/asap7/newmarket_agg/base/6_final.odb"
gds = "build/flow/newmarket_agg/results/asap7/newmarket_agg/base/6_final.gds"

# Modes: HS is the main one
[[mode]]
name = "hs"
sdc = ["constraints/newmarket_agg_hs.sdc"]

[[mode]]
name = "ls"
sdc = ["constraints/newmarket_agg_ls.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/newmarket_agg_shift.sdc"]

# SRAMs, with behavioural models that have the kit's pin names
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# The lane partition, hardened once and placed four times
[[macro]]
name = "agg_lane"
lef = "$lane_views/agg_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/agg_lane_hs_slow.lib", typical = "$lane_views/agg_lane_hs_typical.lib", fast = "$lane_views/agg_lane_hs_fast.lib" }

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
