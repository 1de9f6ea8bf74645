# Port budgets of the top that the specification leaves to the implementation.

# Scan ports shift at 100 MHz from the tester, with the chain's first and last
# flops beside the east edge
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

# In shift mode the functional ports keep their HS and LS budgets, so that
# the SDC of every mode holds the same interface
[[timing.port]]
name = ["phy*_data", "phy*_lock"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["isp_ready"]
modes = ["shift"]
input_pct = [0, 55]

[[timing.port]]
name = ["isp_*"]
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["safety_*"]
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]
