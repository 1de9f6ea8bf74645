# Partition views for the top

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract.tcl: $name is not set"
  }
  return $::env($name)
}

# Load one corner
#
# Each view is written in a session with one corner, because with several
# loaded every view takes the slow clock-to-output.
set corner [setting ABSTRACT_CORNER]
set mode [setting ABSTRACT_MODE]
set lib_file [setting ABSTRACT_LIB]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [setting ABSTRACT_ODB]

# Leave the ports undriven, see the constraints
#
# A routed database comes with its parasitics and a built tree, whose
# insertion the view then carries. A placed one is estimated with ideal
# clocks.
set ::timing_view 1
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]

# Read the constraints as before the tree
#
# Once the tree is built, the constraints put the lane tree on clocks
# generated at the lane mux output, inside the block, and write_timing_model
# puts an arc only on a clock's own source pins: phy_data, scan_in[1:0] and
# scan_out[1:0] would get none. Before the tree the lane tree carries rx_clk
# and ref_clk themselves, and the routed parasitics still give the view the
# lane tree's insertion.
set ::clock_tree_built 0
read_sdc [setting ABSTRACT_SDC]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing model
puts "abstract: $mode at the $corner corner to $lib_file"
file mkdir [file dirname $lib_file]
write_timing_model -library_name agg_lane_${mode}_$corner $lib_file

# Write the abstract
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  puts "abstract: LEF to $::env(ABSTRACT_LEF)"
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
