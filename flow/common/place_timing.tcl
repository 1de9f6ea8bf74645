# Placement timing report

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "place_timing.tcl: $name is not set"
  }
  return $::env($name)
}

# Load the design at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [setting TIMING_ODB]
read_sdc [setting TIMING_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Measure the worst and total slack
set mode [setting TIMING_MODE]
set report [setting TIMING_REPORT]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set units [sta::unit_scale time]
set summary [format "summary mode %s corner slow wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode \
  [expr {$wns / $units}] [expr {$tns / $units}] [expr {$hold / $units}]]
puts "timing: $summary"

# Write the summary, the slack per clock and the worst paths
set out [open $report w]
puts $out $summary
close $out
report_tns -max >> $report
report_wns -max >> $report
foreach clock [all_clocks] {
  set name [get_property $clock name]
  puts "timing: worst path to $name"
  report_checks -path_delay max -to $clock -format end >> $report
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
