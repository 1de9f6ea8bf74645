# Port budgets of the lane partition, from the top's budgeting.
# Every core-side port is registered at both ends: the top's channel register
# on one side and the lane's input or output register on the other. The wire
# between them (up to about 370 um for lane 0, some 200 ps buffered) belongs to
# the top, so the top takes 60% of the core period and the lane keeps 40% for
# its own pin-to-register path and tree.

# Drivers and loads of every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Strobe, register bus and the top's synchronized core reset arrive late,
# after the top's channel register and the wire across the partition row
[[timing.port]]
name = ["rd_strobe", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n"]
input_pct = [0, 60]

# Returned entries and register answers leave the lane output register and
# must cross the same wire to the top's channel register
[[timing.port]]
name = ["ret_*", "reg_ack", "reg_rdata*"]
output_pct = [0, 60]

# PHY data and lock keep the specification's 40% at the partition pins, since
# the top places each lane's PHY pins right under the partition's
[[timing.port]]
name = ["phy_data*", "phy_lock"]
input_pct = [0, 40]

# Scan ports run at the shift clock, with the top's chain wiring ahead
[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0, 45]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 45]
