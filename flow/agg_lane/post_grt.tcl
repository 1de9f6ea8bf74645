# agg_lane record after global routing

# Write the slack at both corners on global-route parasitics, which the
# make target reads before it starts detailed routing
set units [sta::unit_scale time]
set out [open $::env(REPORTS_DIR)/grt_timing.rpt w]
puts $out [format "summary stage grt wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {[sta::worst_slack_cmd max] / $units}] [expr {[sta::total_negative_slack_cmd max] / $units}] \
  [expr {[sta::worst_slack_cmd min] / $units}]]
close $out
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(REPORTS_DIR)/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(REPORTS_DIR)/grt_timing.rpt
