# Lane partition: implementation settings for sign-off

include = ["signoff/agg_lane.limits.toml", "signoff/agg_lane.budgets.toml"]
design = "designs/agg_lane.json"
patience = 2

[files]
synth = "build/flow/agg_lane/results/asap7/agg_lane/base/1_2_yosys.v"
odb = "build/flow/agg_lane/results/asap7/agg_lane/base/6_final.odb"
gds = "build/flow/agg_lane/results/asap7/agg_lane/base/6_final.gds"

# Modes: HS is the main one
[[mode]]
name = "hs"
sdc = ["constraints/agg_lane_hs.sdc"]

[[mode]]
name = "ls"
sdc = ["constraints/agg_lane_ls.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_lane_shift.sdc"]

# SRAMs, with behavioural models that have the kit's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
