# agg_lane flow constraints

# ORFS copies this file into its results folder, so the mode constraints are
# found from the project root rather than from this file's place.
set mode hs
source $::env(PROJECT_ROOT)/constraints/agg_lane.tcl

# Leave scan_en and scan_mode free in the flow, so that hold repair also
# covers the shift paths. With scan_mode free the lane tree carries scan_clk
# as well, which gives the paths from scan_in into the lane chains the hold
# check they have in shift mode. Sign-off's modes hold both by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
