# Timing and clock tree report of one mode at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_timing.tcl: $name is not set"
  }
  return $::env($name)
}

# Load one corner
#
# One corner per session, as sign-off times it: with several loaded, a
# generated clock's latency mixes them.
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set report [setting TIMING_REPORT]
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $lib
}
read_db [setting TIMING_ODB]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc [setting TIMING_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]

# Measure the worst and total slack
set units [sta::unit_scale time]
set wns [expr {[sta::worst_slack_cmd max] / $units}]
set tns [expr {[sta::total_negative_slack_cmd max] / $units}]
set hold [expr {[sta::worst_slack_cmd min] / $units}]
set lines [list [format "summary mode %s corner %s parasitics %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  $mode $corner $parasitics $wns $tns $hold]]

# Measure each clock's insertion and skew at the register and SRAM pins
#
# The latency of a pin is midway between its early and late arrival, as the
# port budgets take it. Insertion counts from the partition pin, so the
# arrival at the first cells on the pin's net, which the driving cell of the
# constraints sets for the top's tree, is taken off. A lane clock generated
# at the mux counts from its master's pin.
proc pin_arrival {clock} {
  set master [regsub {_lane$} $clock {}]
  set first {}
  foreach load [get_pins -of_objects [get_nets $master] -filter "direction == input"] {
    set times [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
    if {[dict exists $times $master]} {
      lappend first [lindex [dict values [dict get $times $master]] 0]
    }
  }
  if {![llength $first]} {
    error "stage_timing.tcl: no arrival of $master on the net of its pin"
  }
  return [tcl::mathfunc::min {*}$first]
}

# Sort the sinks of each clock: registers, and the SRAM clock pins, whose
# write clocks launch nothing and are found by name
set sram_pins {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk wclk rclk} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {[llength $pin]} {
        lappend sram_pins $pin
      }
    }
  }
}
set sinks [::clock_arrival::latencies [lmap pin $sram_pins {get_name [[$pin instance] cell]}]]
foreach pin $sram_pins {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict set srams $clock $pin $corners
  }
}

set worst_slew 0
set worst_slew_pin ""
dict for {clock pins} $sinks {
  set at_pin [pin_arrival $clock]
  set flops {}
  dict for {pin corners} $pins {
    lappend flops [expr {([lindex [dict values $corners] 0] - $at_pin) / $units}]
  }
  set macros {}
  if {[dict exists $srams $clock]} {
    dict for {pin corners} [dict get $srams $clock] {
      lappend macros [expr {([lindex [dict values $corners] 0] - $at_pin) / $units}]
    }
  }
  foreach pin [concat [dict keys $pins] [expr {[dict exists $srams $clock] ? [dict keys [dict get $srams $clock]] : {}}]] {
    set slew [get_property [get_pins [get_full_name $pin]] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set all [concat $flops $macros]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  lappend lines [format "clock %s registers %d pin_arrival_ps %.1f insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $clock [llength $flops] [expr {$at_pin / $units}] [tcl::mathfunc::min {*}$flops] $mean \
    [tcl::mathfunc::max {*}$flops] [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  if {[llength $macros]} {
    lappend lines [format "clock %s srams %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
      $clock [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}
lappend lines [format "clock_slew worst_ps %.1f pin %s" $worst_slew $worst_slew_pin]

# Write the summary and the worst paths
set out [open $report w]
foreach line $lines {
  puts "timing: $line"
  puts $out $line
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew input_pin} -digits 1 >> $report
