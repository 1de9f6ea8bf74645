# Newmarket-AGG top hook after the placement resizer

# Repair setup here, since the stock flow repairs timing only after the tree
estimate_parasitics -placement
repair_timing_helper -setup
