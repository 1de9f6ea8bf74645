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

# Directed cases beyond the bench's twelve runs, on the same bench
[[extra_bench]]
top = "newmarket_agg_tb"
files = ["tb/newmarket_agg_tb.sv"]
plusargs = ["+test=resync", "+test=resync_next_word", "+test=read_marks", "+test=false_sync_tail",
            "+test=false_sync_header", "+test=false_sync_places", "+test=false_sync_checkers",
            "+test=core_reset_request", "+test=trailer_lock_loss"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan chain ends. This entry comes first, since the first entry that
# matches takes a crossing: chain 19 ends on the register port's held
# address, which the register port entries below would otherwise take.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives scan_out, which the tester samples only in shift mode, when every register shifts on scan_clk"

# Inputs into the partitions, whose own synchronizers take them; the
# partition's sign-off run judges those (its crossings check)
[[crossing]]
scheme = "other"
from = ["phy*_lock"]
to = ["u_lane*.phy_lock"]
reason = "PHY lock, asynchronous, goes straight to the partition's pin; inside it, two-flop synchronizers take it into LANE_STATUS and the rx logic"

[[crossing]]
scheme = "other"
from = ["phy*_rst_n"]
to = ["u_lane*.phy_rst_n"]
reason = "PHY reset, asynchronous, goes straight to the partition's pin; inside it, the rx and core reset synchronizers take it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data into the partitions' chains, sampled only in shift mode; in the functional modes scan_en holds every scan flop on its functional input"

# Core clock select and the glitch-free mux
[[crossing]]
scheme = "reset"
from = ["core_clk_sel"]
to = ["u_clocking.u_core_clk_mux.g_stage[*].u_enable0", "u_clocking.u_core_clk_mux.g_stage[*].u_enable1"]
reason = "the select reaches the enable flops of both inputs: while core_rst_n is low it picks which enable the mux loads, and after that it enters the first stage beside the other input's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_core_clk_mux.g_stage[1].u_enable0", "u_clocking.u_core_clk_mux.g_stage[1].u_enable1"]
to = ["u_clocking.u_core_clk_mux.g_stage[0].u_enable0", "u_clocking.u_core_clk_mux.g_stage[0].u_enable1"]
gated_by = ["core_clk_sel"]
reason = "each input's enable is synchronized in its own clock and taken only once the other input is off"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocking.u_core_reset_sync.stages", "u_clocking.u_core_reset_register_sync.stages", "u_clocking.u_core_clk_mux.g_stage[*].u_enable0", "u_clocking.u_core_clk_mux.g_stage[*].u_enable1"]
modes = ["hs", "ls"]
reason = "the core reset asserts at once and is released by the core reset synchronizer, and by a second one on cfg_clk that keeps the register port from acknowledging during it; the glitch-free mux loads its enables while it is low"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocking.u_cfg_reset_sync.stages"]
modes = ["hs", "ls"]
reason = "the register port reset asserts at once and is released by its own synchronizer"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase handshake: request and acknowledge are held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "the access word is held by the handshake and taken in the core domain only once the request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata"]
reason = "read data, held until the register port sees the acknowledge"

# Latches
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a chain passes from one clock group to another (a clock gate's registers, the free registers, or from the core tree to the register port tree), so that the next group captures the bit half a shift cycle after the launch"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address bits [1:0] are ignored: every register is a 32-bit word"
