# agg_lane settings after placement

# The stages up to detailed placement read none of these, so a change here
# reruns the flow from the clock tree on.

# Clock tree
#
# The SRAM clock pins leave the tree builder in PRE_CTS_TCL and join the
# register tree after it. Timing repair runs in POST_CTS_TCL, after the
# constraints are read again with the tree built. ORFS unsets SDC_FILE by
# then.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/pre_cts.tcl

# Build trees on the core clock and the lane clock behind its muxes only.
# Left to itself, the tree builder also buffered rx_clk and ref_clk ahead of
# the mux's clock gates, which added two buffers to every lane path.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {core_clk lane_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/post_cts.tcl
export LANE_SDC = $(LANE_FLOW_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/post_grt.tcl
