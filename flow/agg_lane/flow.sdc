# agg_lane flow constraints

# ORFS copies this file into its results folder, so the mode constraints are
# found from the project root rather than from this file's place.
set mode hs
source $::env(PROJECT_ROOT)/constraints/agg_lane.tcl

# Leave scan_en free in the flow, so that hold repair also covers the shift
# paths. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
