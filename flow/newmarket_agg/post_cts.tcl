# Newmarket-AGG top hook after the clock tree

# Read the constraints again, since port budgets follow the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
repair_timing_helper
detailed_placement
