# agg_lane timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/sram_clocks.tcl

# Hang the SRAM clock pins on the register tree
sram_clocks::attach

# Read the constraints again with the tree built, so that port budgets count
# from the tree's mean arrival and the lane mux carries its own clocks
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Free the HB delay cells for hold repair, which the platform bars with
# every other *xp* cell
unset_dont_use [get_lib_cells HB*]

# Repair, legalize and connect the new cells
repair_timing_helper
detailed_placement
global_connect
