# Newmarket-AGG top timing at the slow corner in one mode

set mode $::env(TOP_TIMING_MODE)
set stage [expr {[info exists ::env(TOP_TIMING_STAGE)] ? $::env(TOP_TIMING_STAGE) : "3_place"}]
set out $::env(REPORTS_DIR)/timing_${stage}_$mode.txt
puts "timing: $stage in $mode at SS, report in $out"

# Read the slow views alone, so that every path sees one corner
foreach lib $::env(SLOW_LIB_FILES) {
  if {$lib eq $::env(AGG_LANE_SLOW_LIB)} {
    set lib $::env(AGG_LANE_VIEWS)/agg_lane_${mode}_slow.lib
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set period [expr {$mode eq "ls" ? 2000.0 : 1000.0}]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [format "timing: %s %s WNS %.1f ps (%.1f%% of the core period), TNS %.1f ps, hold %.1f ps" \
  $stage $mode [sta::time_sta_ui $wns] [expr {100.0 * [sta::time_sta_ui $wns] / $period}] \
  [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $summary

# Full report
set file [open $out w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 1 -format end >> $out
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -sort_by_slack >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $out
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $out
report_clock_properties >> $out
check_setup -verbose >> $out
puts "timing: wrote $out"

# One line for the run table
set file [open $::env(REPORTS_DIR)/timing_${stage}_$mode.csv w]
puts $file [format "%s,%s,%.1f,%.1f,%.1f" $stage $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
close $file

# The placed database may miss setup by at most 5% of the core period
if {[sta::time_sta_ui $wns] < -0.05 * $period} {
  puts "timing: FAIL, $mode setup misses by more than 5% of the core period"
  exit 1
}
puts "timing: pass, $mode setup within 5% of the core period"
