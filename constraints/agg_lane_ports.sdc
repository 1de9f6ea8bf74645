# Lane partition port budgets

# Each budget counts from the mean clock arrival at the lane's registers.
# The top balances its own registers to the lanes' registers, so the same
# mean holds on both sides of a port.
source /opt/signoff/sdc.tcl

# Core-side ports
#
# Every core-side port runs from a register in the top to a register in the
# lane or back (channel register, lane input register, lane output register,
# channel register), so each path has exactly one core period. The top keeps
# 60% of it: its clock-to-output or setup and the channel wire, which is up to
# about 200 ps of buffered wire for lane 0's return path past the notch. The
# lane keeps 40% for the wire between its pins and its registers, so those
# registers sit at the north edge.
set outside [at_mean_arrival core_clk]
set top_share [expr {0.60 * $core_period}]
set core_inputs [get_ports {rd_strobe reg_req reg_write reg_addr* reg_wdata* core_rst_n}]
set core_outputs [get_ports {ret_* reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $top_share $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $top_share $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# PHY ports
#
# The top gives the PHY 40% of the lane period at its pins. The pins stand on
# the south edge right under the partition, and the top's port buffers and
# wires to the partition pins take up to 50 ps more. The budget counts from
# the lane registers, which see rx_clk through the mux once the tree is built.
# In shift mode the test mux gives them scan_clk, so the budget counts from
# the registers that rx_clk still reaches, the mux's own enable flops.
set phy_clock [expr {$tree_built && $mode ne "shift" ? "rx_clk_lane" : "rx_clk"}]
set outside [at_mean_arrival $phy_clock]
set phy_budget [expr {0.40 * $lane_period + 50}]
set phy_inputs [get_ports {phy_data* phy_lock}]
set_input_delay {*}$outside -max $phy_budget $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs

# phy_lock also enters the core side through a two-flop synchronizer. A bound
# from a port counts the port's input delay, so that crossing gets one core
# period on top of the PHY's budget instead of the core period alone.
set_max_delay -ignore_clock_latency -from [get_ports phy_lock] -to [get_clocks core_clk] [expr {$phy_budget + $core_period}]

# The rx reset is asynchronous and is released through the lane's reset
# synchronizer, so only its wire into the synchronizer is bounded, to one lane
# period. Hold is dropped because the synchronizer takes any arrival.
set_input_delay -clock rx_clk 0 [get_ports phy_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports phy_rst_n] $lane_period
set_false_path -hold -from [get_ports phy_rst_n]

# Scan ports
#
# The top gives scan_in and scan_out 40% of the scan period at its east
# edge, and its wires across the hub to the lanes take up to 5% more.
set outside [at_mean_arrival scan_clk]
set scan_share [expr {0.45 * $scan_period}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
