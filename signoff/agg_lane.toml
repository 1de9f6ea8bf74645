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

# The output schedule SRAM of the top, which the top-level bench needs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Directed cases beyond the bench's twelve runs, on the same bench
[[extra_bench]]
top = "newmarket_agg_tb"
files = ["rtl/mem_out_sched_256x32.sv", "rtl/agg_clocking.sv", "rtl/agg_reg_port.sv", "rtl/agg_regs.sv",
         "rtl/agg_out_sched.sv", "rtl/agg_mux.sv", "rtl/agg_stage.sv", "rtl/agg_bypass.sv",
         "rtl/agg_counters.sv", "rtl/newmarket_agg.sv", "tb/newmarket_agg_tb.sv"]
plusargs = ["+test=resync", "+test=resync_next_word", "+test=read_marks", "+test=false_sync_tail",
            "+test=false_sync_header", "+test=false_sync_places", "+test=false_sync_checkers",
            "+test=core_reset_request", "+test=trailer_lock_loss"]

# Register bus bits that no lane register holds
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits [1:0] are ignored, and the widest lane register (LANE_CTRL) ends at bit 22"

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Crossings between the lane and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.write_gray", "u_eb_read.read_gray"]
reason = "elastic buffer pointers, Gray coded, into two-flop synchronizers on the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.core_request", "u_eb_read.core_ack", "u_eb_write.rx_request", "u_eb_write.rx_ack"]
reason = "elastic buffer reset handshake: each side holds its request and acknowledge until the other side has seen them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rx_request", "u_rx_access.ack"]
reason = "register access handshake into the lane domain: request and acknowledge are held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sync_enable", "u_front.in_sync"]
reason = "sync enable into the lane, and the SYNC state back to LANE_STATUS, both level signals"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr", "u_regs.wdata", "u_regs.rx_request_write"]
to = ["u_sched.u_macro", "u_rx_access.result", "u_rx_access.ack", "u_rx_access.sched_read", "u_rx_access.drop_select"]
reason = "schedule and drop counter access fields, held by the register handshake and taken only once the request is seen; they have no reset, so a core reset alone leaves them as they are until the rx side has seen its request fall"

[[crossing]]
scheme = "qualified"
from = ["u_rx_access.result"]
to = ["u_regs.reg_rdata"]
reason = "access result, loaded only when the rx side answers and without a reset, so it stands until the next answer, which needs a new request, whether the core side then sees the acknowledge or the rx reset first"

# PHY lock and reset
[[crossing]]
scheme = "synchroniser"
from = ["phy_lock"]
to = ["u_regs.u_lock_sync.stages", "u_front.u_lock_sync.stages"]
reason = "PHY lock into LANE_STATUS, asynchronous to the core clock, and into the rx logic, whose clock is still ref_clk when lock rises"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_eb_read.u_phy_reset_sync.stages"]
reason = "the rx reset as the core side sees it, so that the core side stops returning entries at once"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_clocking.u_rx_reset_sync.stages", "u_clocking.u_lane_clk_mux.g_stage[*].u_enable0", "u_clocking.u_lane_clk_mux.g_stage[*].u_enable1"]
reason = "the rx reset asserts at once and is released by the lane's reset synchronizer; the glitch-free mux loads its enables while it is low"

# Glitch-free lane clock mux
[[crossing]]
scheme = "reset"
from = ["phy_lock"]
to = ["u_clocking.u_lane_clk_mux.g_stage[*].u_enable0", "u_clocking.u_lane_clk_mux.g_stage[*].u_enable1"]
reason = "the select reaches the enable flops of the other input: while phy_rst_n is low it picks which enable the mux loads, and after that it enters the first stage beside the other input's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_lane_clk_mux.g_stage[1].u_enable0", "u_clocking.u_lane_clk_mux.g_stage[1].u_enable1"]
to = ["u_clocking.u_lane_clk_mux.g_stage[0].u_enable0", "u_clocking.u_lane_clk_mux.g_stage[0].u_enable1"]
gated_by = ["phy_lock"]
reason = "each input's enable is synchronized in its own clock and taken only once the other input is off"

# Scan chain ends
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives scan_out, which the top samples only in shift mode, when every register shifts on scan_clk"
