# Newmarket-AGG top: hold misses of the routed top, for the delay cells that
# post_drt.tcl inserts before the router's last, incremental run
#
# One session a corner, on the routed wires' extraction, as sign-off times
# them. ECO_TASK says what the session does:
#  list:  lists each endpoint whose hold slack at the session's corner and
#         mode lies under ECO_HOLD_TRIGGER_PS, with its slack and corner, in
#         ECO_HOLD_FILE (written by the first session, added to by the later
#         ones);
#  ports: lists each endpoint of a hold path from the ports ECO_PORTS whose
#         slack lies under ECO_PORT_GUARD_PS, with its slack and corner, in
#         the same file. In shift every port budget counts from scan_clk's
#         mean register arrival. Sign-off takes that mean over the top's own
#         registers, flat timing over both levels' (make check-flat-timing);
#         at the slow corner the partitions' lane-tree registers come first
#         in shift (680 ps against the top's 764 in the seventh pass, run
#         newmarket_agg_signoff_6), so flat timing read the port paths'
#         hold about 34 ps below sign-off's there (isp_ready into
#         u_stage.isp_stream_id[1]: +23.8 ps timed as sign-off times the
#         top, -10.4 ps flat).
#         The guard keeps that difference and a margin on every port path,
#         so that both readings meet.
#  cells: reads the list, and gives each endpoint as many HB1xp67 cells in
#         front of its pin as it needs to reach ECO_HOLD_MARGIN_PS at the
#         fast corner (about ECO_FAST_CELL_PS each) or ECO_PORT_GUARD_PS at
#         the slow one (about ECO_SLOW_CELL_PS each), as far as its setup
#         slack at the slow corner in HS keeps ECO_SETUP_GUARD_PS after
#         ECO_CELL_COST_PS a cell; an endpoint listed only by the ports
#         session counts ECO_PORT_CELL_COST_PS a cell against
#         ECO_PORT_SETUP_GUARD_PS instead. The cells go in ECO_EDITS as
#         {pin count}, the rest is listed as left.
# The wires of the routed top are the same in every session, and the
# platform has one set of extraction rules, so the first session writes the
# parasitics to ECO_SPEF and the others read them.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold.tcl: $name is not set"
  }
  return $::env($name)
}

set corner [setting ECO_CORNER]
set mode [setting ECO_MODE]
set view_mode [setting ECO_VIEW_MODE]
set task [setting ECO_TASK]
if {$corner ni {slow fast}} {
  error "eco_hold.tcl: ECO_CORNER is $corner, not slow or fast"
}
if {$task ni {list ports cells}} {
  error "eco_hold.tcl: ECO_TASK is $task, not list, ports or cells"
}
set hold_file [setting ECO_HOLD_FILE]
set spef_file [setting ECO_SPEF]
set margin_ps [setting ECO_HOLD_MARGIN_PS]
set trigger_ps [setting ECO_HOLD_TRIGGER_PS]

foreach lib [setting [string toupper $corner]_LIB_FILES] {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $::env(AGG_LANE_VIEWS)/agg_lane_${view_mode}_$corner.lib
  }
  read_liberty $lib
}
read_db [setting ECO_IN]

# Wires first, then the constraints, in sign-off's order
if {![file exists $spef_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
}
read_spef $spef_file
set ::clock_tree_built 1
set ::timing_corner $corner
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
set_propagated_clock [all_clocks]
set units [sta::unit_scale time]
puts [format "eco_hold: %s at the %s corner (%s view): setup %.1f ps, hold %.1f ps, %d hold endpoints" \
  $mode $corner $view_mode [expr {[sta::worst_slack_cmd max] / $units}] [expr {[sta::worst_slack_cmd min] / $units}] \
  [sta::endpoint_violation_count min]]

# The pin of a name as the timer's reports print it (see repair_rounds.tcl)
proc pin_named {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    regsub -all {([][])} $name {\\\1} escaped
    set pins [get_pins -quiet $escaped]
  }
  if {[llength $pins] != 1} {
    error "eco_hold.tcl: the report's pin $name matches [llength $pins] pins"
  }
  return [lindex $pins 0]
}

# The list so far: endpoint -> corner -> worst slack there
set misses {}
if {[file exists $hold_file]} {
  set in [open $hold_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
      lassign $line name slack miss_corner
      dict set misses $name $miss_corner $slack
    }
  }
  close $in
}
proc note_miss {name slack} {
  if {![dict exists $::misses $name $::corner] || $slack < [dict get $::misses $name $::corner]} {
    dict set ::misses $name $::corner $slack
  }
}
proc write_misses {} {
  set out [open $::hold_file w]
  dict for {name corners} $::misses {
    dict for {miss_corner slack} $corners {
      puts $out [list $name $slack $miss_corner]
    }
  }
  close $out
}

# The lane-tree chain ends belong to the mode's own view; under a view of
# another mode they relate to clocks that do not run there
proc other_view_end {name} {
  return [expr {$::view_mode ne $::mode && [regexp {^(scan_out\[(0|1|4|5|8|9|12|13)\]|u_lane[0-3]/scan_in\[[01]\])$} $name]}]
}

if {$task eq "list"} {
  # Endpoints under the trigger, from the report's text
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 100000 -slack_max $trigger_ps -format end
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> name kind slack]} {
      continue
    }
    if {[other_view_end $name]} {
      continue
    }
    if {$kind in {input output}} {
      puts "eco_hold: hold at port $name left: $slack ps"
      continue
    }
    incr found
    note_miss $name $slack
  }
  puts "eco_hold: $found endpoints under $trigger_ps ps of hold"
  write_misses
} elseif {$task eq "ports"} {
  # Hold paths from the ports under the guard, worst path per endpoint
  set guard_ps [setting ECO_PORT_GUARD_PS]
  set ports [get_ports [setting ECO_PORTS]]
  set found 0
  foreach path_end [find_timing_paths -from $ports -path_delay min -slack_max $guard_ps \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {[other_view_end $name]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      puts "eco_hold: hold at port $name left: $slack ps"
      continue
    }
    incr found
    puts [format "eco_hold: %s from %s: hold %.1f ps" $name [get_full_name [get_property $path_end startpoint]] $slack]
    note_miss $name $slack
  }
  puts "eco_hold: $found endpoints of the ports' paths under $guard_ps ps of hold"
  write_misses
} else {
  # Delay cells, as far as slow-corner setup allows
  set cell_ps [dict create fast [setting ECO_FAST_CELL_PS] slow [setting ECO_SLOW_CELL_PS]]
  set target_ps [dict create fast $margin_ps slow [setting ECO_PORT_GUARD_PS]]
  set cell_cost_ps [setting ECO_CELL_COST_PS]
  set cell_guard_ps [setting ECO_SETUP_GUARD_PS]
  set port_cost_ps [setting ECO_PORT_CELL_COST_PS]
  set port_guard_ps [setting ECO_PORT_SETUP_GUARD_PS]
  set out [open [setting ECO_EDITS] w]
  dict for {name corners} $misses {
    set pin [pin_named $name]
    set setup [get_property $pin slack_max]
    set room [expr {$setup eq "" || $setup eq "INF" ? 1e9 : $setup}]
    set wanted 0
    set seen {}
    dict for {miss_corner slack} $corners {
      set need [expr {int(ceil(([dict get $target_ps $miss_corner] - $slack) / double([dict get $cell_ps $miss_corner])))}]
      set wanted [expr {max($wanted, $need)}]
      lappend seen [format "%.1f ps at the %s corner" $slack $miss_corner]
    }
    if {[dict keys $corners] eq {slow}} {
      set cost_ps $port_cost_ps
      set guard_ps $port_guard_ps
    } else {
      set cost_ps $cell_cost_ps
      set guard_ps $cell_guard_ps
    }
    set allowed [expr {max(0, int(floor(($room - $guard_ps) / double($cost_ps))))}]
    set cells [expr {min($wanted, $allowed, 10)}]
    if {$cells > 0} {
      puts $out [list $name $cells]
    }
    puts [format "eco_hold: %s: hold %s, setup %s ps at the slow corner: %d of %d cells at %s ps each" \
      $name [join $seen {, }] $setup $cells $wanted $cost_ps]
  }
  close $out
}
