# Lane clock insertion for the top

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lane_insertion.tcl: $name is not set"
  }
  return $::env($name)
}

# Load one corner
set corner [setting INSERTION_CORNER]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [setting INSERTION_ODB]

# Read the constraints as sign-off reads them
#
# With the tree built the lane registers run on rx_clk_lane and ref_clk_lane,
# which the partition's own PHY budget counts from. The ports stay undriven,
# as in the views, so each figure runs from the partition pin.
set ::timing_view 1
set ::clock_tree_built 1
read_spef [setting INSERTION_SPEF]
read_sdc [setting INSERTION_SDC]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Measure the lane registers' mean arrival
set figures {}
foreach {pin clock} {rx_clk rx_clk_lane ref_clk ref_clk_lane} {
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0} {
    error "lane_insertion.tcl: $clock reaches no register at the $corner corner"
  }
  lappend figures $pin [format %.1f $arrival]
}
puts "lane_insertion: $corner corner, mean lane register arrival from the pins in ps: $figures"

# Write the figures beside the views
set file_name [setting INSERTION_FILE]
file mkdir [file dirname $file_name]
set file [open $file_name w]
puts $file "# Lane clock insertion of agg_lane at the $corner corner"
puts $file ""
puts $file "# Written by make views-agg_lane (flow/common/lane_insertion.tcl) from"
puts $file "# [file tail [setting INSERTION_ODB]] and [file tail [setting INSERTION_SPEF]]: the mean clock arrival"
puts $file "# of the lane registers from each partition pin, in ps, undriven"
puts $file "dict set lane_insertion $corner [list $figures]"
close $file
