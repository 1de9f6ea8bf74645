# Newmarket-AGG top timing and core tree report

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_timing.tcl: $name is not set"
  }
  return $::env($name)
}

# Load one corner, with the partition's view of this mode
#
# One corner per session, as sign-off times it: with several loaded, a
# generated clock's latency mixes them.
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set report [setting TIMING_REPORT]
set lane_lib $::env(AGG_LANE_VIEWS)/agg_lane_${mode}_$corner.lib
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $lane_lib
  }
  read_liberty $lib
}
read_db [setting TIMING_ODB]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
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

# Read the constraints again on these parasitics, so that the port budgets'
# reference register is picked on wires, as sign-off picks it on its
# extraction
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# Measure the worst and total slack
set units [sta::unit_scale time]
set wns [expr {[sta::worst_slack_cmd max] / $units}]
set tns [expr {[sta::total_negative_slack_cmd max] / $units}]
set hold [expr {[sta::worst_slack_cmd min] / $units}]
set lines [list [format "summary mode %s corner %s parasitics %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  $mode $corner $parasitics $wns $tns $hold]]

# Read the partition's own core insertion from its view, midway between
# the early and late clock tree paths as the port budgets take latency
proc lane_insertion {lib_file} {
  set text [read [open $lib_file]]
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "stage_timing.tcl: no core_clk pin in $lib_file"
  }
  set pin [string range $text $start [expr {$start + 2000}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin -> late]} {
    error "stage_timing.tcl: no clock tree paths on core_clk in $lib_file"
  }
  return [expr {($early + $late) / 2.0}]
}
set lane_ps [lane_insertion $lane_lib]

# Measure the core tree flat, from the glitch-free mux output to the top's
# registers and SRAM clock pins and to the partitions' registers
switch $mode {
  hs { set core_clock core_a }
  ls { set core_clock core_b }
  shift { set core_clock scan_clk }
}
proc rise_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [lindex [dict values [dict get $times $clock]] 0]
}
set root_pin [expr {$mode eq "shift" ? "u_clocking.u_core_test_mux.u_mux/Y" : "u_clocking.u_core_clk_mux.u_or/Y"}]
set root [rise_arrival $root_pin $core_clock]
if {$root eq ""} {
  error "stage_timing.tcl: $core_clock does not reach $root_pin"
}

set registers {}
set macros [::clock_arrival::macros]
set all [::clock_arrival::latencies $macros]
if {[dict exists $all $core_clock]} {
  dict for {pin corners} [dict get $all $core_clock] {
    lappend registers [expr {([lindex [dict values $corners] 0] - $root) / $units}]
  }
}
set srams {}
set partitions {}
set worst_slew 0
set worst_slew_pin ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk wclk rclk core_clk} {
    if {[$inst findITerm $name] eq "NULL"} {
      continue
    }
    set pin "[$inst getName]/$name"
    set time [rise_arrival $pin $core_clock]
    if {$time eq ""} {
      continue
    }
    set latency [expr {($time - $root) / $units}]
    if {$name eq "core_clk"} {
      lappend partitions $latency
    } else {
      lappend srams $latency
    }
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin
    }
  }
}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {![llength $registers] || ![llength $partitions]} {
  error "stage_timing.tcl: $core_clock reaches [llength $registers] registers and [llength $partitions] partitions"
}
set lane_flops [lmap latency $partitions {expr {$latency + $lane_ps}}]
set sinks [concat $registers $srams $lane_flops]
set low [tcl::mathfunc::min {*}$sinks]
set high [tcl::mathfunc::max {*}$sinks]
lappend lines [format "core_tree clock %s registers %d srams %d partitions %d lane_insertion_ps %.1f" \
  $core_clock [llength $registers] [llength $srams] [llength $partitions] $lane_ps]
lappend lines [format "core_tree top_registers_min_ps %.1f top_registers_max_ps %.1f srams_min_ps %.1f srams_max_ps %.1f" \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
  [expr {[llength $srams] ? [tcl::mathfunc::min {*}$srams] : 0}] [expr {[llength $srams] ? [tcl::mathfunc::max {*}$srams] : 0}]]
lappend lines [format "core_tree partition_pin_min_ps %.1f partition_pin_max_ps %.1f partition_flops_max_ps %.1f" \
  [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions] [tcl::mathfunc::max {*}$lane_flops]]
lappend lines [format "core_tree insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" $low $high [expr {$high - $low}]]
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
