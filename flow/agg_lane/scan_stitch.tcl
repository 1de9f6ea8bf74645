# agg_lane scan stitch, after global placement without pins

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Stitch by location and record the chain order
file mkdir [file dirname $::env(SCAN_REPORT)]
scan::stitch $::env(SCAN_REPORT) BUFx2_ASAP7_75t_R
