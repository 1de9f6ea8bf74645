# agg_lane scan swap, after the floorplan

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Swap the flops now, before placement sees them
scan::swap {phy_lock phy_rst_n}
