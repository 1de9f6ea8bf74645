# agg_lane timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count
# from the tree's mean arrival and the lane mux carries its own clocks
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Repair, legalize and connect the new cells
repair_timing_helper
detailed_placement
global_connect
