# newmarket_agg settings after placement

# The stages up to placement read config.mk alone, so a change here reruns
# the flow from the clock tree on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
#
# The SRAM clock pins leave the tree builder in PRE_CTS_TCL and join the
# register tree after it. The tree builder counts the partitions' own
# insertion from their Liberty views, so it balances the top's registers to
# the partitions' registers, not to their pins.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Buffers and leaf clusters for the load. The platform's default list holds
# BUFx24 alone, and the tree builder then put one BUFx24 on every 8.8 sinks
# (1,259 of them, 551 um2), with free leaves up to 109 um long, whose far
# pins had a 85 ps edge at typical. Here the root and the trunks keep large
# buffers, and leaves hold up to 20 sinks within 30 um. The gated branches'
# leaves are built again after the tree (post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -root_buf BUFx24_ASAP7_75t_R -tree_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# The clock select reaches the tree ahead of the port budgets' reference
# pin, where the metrics' report_checks -from does not end
export SKIP_REPORT_METRICS = 1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# ORFS unsets SDC_FILE after placement, so the hooks read the flow's SDC
# under a name of their own
export TOP_FLOW_SDC := $(TOP_WORK_HOME)/newmarket_agg_flow.sdc
