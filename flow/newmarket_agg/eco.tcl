# Newmarket-AGG top post-route ECO round
#
# One round repairs the routed top in one mode at one corner:
#  1. load the corner, with the partition's view of the mode, and the mode's
#     constraints; extract the nets that have wires, while nets that an
#     earlier round left without wires keep the placement estimate;
#  2. take out the fill cells, repair what ECO_STEPS names (design: slew and
#     capacitance; setup; hold), and legalize the new and resized cells with
#     every other cell locked;
#  3. destroy the wires of every net whose pins changed or moved, and route
#     those nets globally, which leaves their guides in the database.
# The last round (ECO_ROUTE = 1) then routes every net without wires in
# detail, puts the fill cells back and extracts again to report the result.
# Detailed routing walks the whole die however few nets are open (about
# 5 CPU hours for the top), so the rounds before it leave their nets open.
# Each round loads one corner, since with several loaded a generated clock's
# latency mixes them, and one mode, since the port budgets' reference pins
# keep a second mode's constraints out of a session.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
  return $::env($name)
}

set mode [setting ECO_MODE]
set corner [setting ECO_CORNER]
set steps [setting ECO_STEPS]
set report_file [setting ECO_REPORT]
set margin_ps [setting ECO_MARGIN_PS]
set route [setting ECO_ROUTE]
foreach step $steps {
  if {$step ni {design setup hold}} {
    error "eco.tcl: unknown step $step in ECO_STEPS"
  }
}

# Load the corner with the partition's view of this mode
set lane_lib $::env(AGG_LANE_VIEWS)/agg_lane_${mode}_$corner.lib
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $lane_lib
  }
  read_liberty $lib
}
read_db [setting ECO_IN]
set block [ord::get_db_block]
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Extract the routed nets, as the final report does. The placement estimate
# comes first, so that the resizer estimates the nets that it changes; the
# extracted parasitics then replace it on every routed net.
proc extract {name} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(ECO_OUT)] $name.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Timing figures of the loaded corner and mode
set units [sta::unit_scale time]
proc figures {} {
  set setup [expr {[sta::worst_slack_cmd max] / $::units}]
  set tns [expr {[sta::total_negative_slack_cmd max] / $::units}]
  set hold [expr {[sta::worst_slack_cmd min] / $::units}]
  return [format "setup_ps %.1f tns_ps %.1f hold_ps %.1f setup_endpoints %d hold_endpoints %d slew_pins %d cap_pins %d" \
    $setup $tns $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set round "eco $mode $corner ($steps)"
extract eco_before
set before [figures]
puts "eco: $round before: $before"

# Cells and connections before the repair
proc snapshot {} {
  set insts {}
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Take out the fill cells, which the legalizer would otherwise have to move
set fill_masters $::env(FILL_CELLS)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: removed $removed fill cells"
lassign [snapshot] insts_before nets_before

# The pin of a name as the timer's reports print it. The name as printed
# matches both a macro's bus pin and a register's pin; with its brackets
# escaped it matches the register's only.
proc pin_named {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    regsub -all {([][])} $name {\\\1} escaped
    set pins [get_pins -quiet $escaped]
  }
  if {[llength $pins] != 1} {
    error "eco.tcl: the report's pin $name matches [llength $pins] pins"
  }
  return [lindex $pins 0]
}

# Endpoints from the timer's report, as {pin name slack} for pins and
# {"" name slack} for ports. The report's text is read, since reading a path
# object's properties after repair_timing had changed the netlist stopped
# openroad on an assertion (Properties::getProperty).
proc report_endpoints {path_delay slack_max} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -group_path_count 100000 -slack_max $slack_max -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> name kind slack]} {
      continue
    }
    if {$kind in {input output}} {
      lappend found [list "" $name $slack]
      continue
    }
    lappend found [list [pin_named $name] $name $slack]
  }
  return $found
}

# Setup slack at the slow corner in HS of every endpoint within 300 ps of
# zero, which the slow rounds write and the fast rounds read and lower by
# each delay cell that they add. An endpoint that the file does not name
# has 300 ps or more.
set slack_file [setting ECO_SLACK_FILE]
set slow_slacks {}
if {[file exists $slack_file]} {
  set in [open $slack_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
      dict set slow_slacks [lindex $line 0] [lindex $line 1]
    }
  }
  close $in
} elseif {$corner ne "slow"} {
  error "eco.tcl: no slow-corner slacks in $slack_file; a slow round comes first"
}
proc write_slow_slacks {} {
  set out [open $::slack_file w]
  dict for {name slack} $::slow_slacks {
    puts $out [list $name $slack]
  }
  close $out
}

# Hold repair by delay cells at the endpoints: each endpoint short of the
# margin gets an HB1xp67 in front of its pin, up to four deep, so that no
# path but its own slows down. A cell goes in only where setup at the slow
# corner keeps guard_ps after it: at the slow corner the timer's own slack
# counts, and at the fast corner the slow rounds' slack less cost_ps, the
# cell's slow-corner delay with its wire, for each cell added. The rest are
# listed. At the fast corner this replaces repair_timing -hold, which sees
# no slow-corner setup and put 240 ps of delay cells on isp_ready in a trial.
proc hold_cells {margin_ps guard_ps cost_ps} {
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set found 0
    foreach entry [report_endpoints min $margin_ps] {
      lassign $entry pin name hold
      if {$pin eq ""} {
        puts "eco: hold at port $name left: hold slack $hold ps"
        continue
      }
      if {$::corner eq "slow"} {
        set setup [get_property $pin slack_max]
        set room [expr {$setup eq "" || $setup eq "INF" ? 1e9 : $setup}]
      } else {
        set setup [expr {[dict exists $::slow_slacks $name] ? [dict get $::slow_slacks $name] : 300.0}]
        set room [expr {$setup - $cost_ps}]
      }
      if {$room < $guard_ps} {
        puts "eco: hold at $name left: hold slack $hold ps, slow-corner setup slack $setup ps"
        dict set ::hold_left $name $hold
        continue
      }
      set tag "eco_${::mode}_${::corner}_hold[incr ::hold_cell_count]"
      insert_buffer -buffer_cell [get_lib_cells HB1xp67_ASAP7_75t_R] -load_pins $pin \
        -buffer_name $tag -net_name ${tag}_net
      if {$::corner ne "slow"} {
        dict set ::slow_slacks $name [expr {$setup - $cost_ps}]
      }
      incr found
    }
    puts "eco: hold pass $pass put delay cells before $found pins"
    incr added $found
    if {$found == 0} {
      break
    }
  }
  return $added
}
set ::hold_cell_count 0
set ::hold_left {}

# Fast-corner hold misses that the fast rounds in HS left at endpoints with
# little slow-corner setup slack (the registers behind isp_ready) are mended
# in the last slow round, where setup is seen: each delay cell goes in front
# of the input pin on the endpoint's shortest path that lies nearest the
# endpoint and keeps guard_ps of slow-corner setup slack, so that the
# endpoint's longer paths keep their delay. A cell gives about fast_ps of
# delay at the fast corner (HB1xp67 at FF: 11.6 to 17.9 ps into 0.36 to
# 1.44 fF).
proc branch_cells {margin_ps guard_ps fast_ps} {
  set added 0
  dict for {name slack} $::fast_left {
    set cells [expr {int(ceil(($margin_ps - $slack) / double($fast_ps)))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      sta::redirect_string_begin
      report_checks -path_delay min -to [pin_named $name] -fields {input_pins} -digits 3
      set text [sta::redirect_string_end]
      set chosen ""
      set seen {}
      foreach line [split $text "\n"] {
        if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> pin kind]} {
          lappend seen $pin
        }
      }
      foreach pin_name [lreverse $seen] {
        if {[llength [get_ports -quiet $pin_name]]} {
          continue
        }
        set pin [pin_named $pin_name]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup >= $guard_ps} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        puts "eco: fast-corner hold at $name left: no pin on its shortest path keeps $guard_ps ps of slow-corner setup"
        break
      }
      set tag "eco_${::mode}_${::corner}_branch[incr ::hold_cell_count]"
      insert_buffer -buffer_cell [get_lib_cells HB1xp67_ASAP7_75t_R] -load_pins $chosen \
        -buffer_name $tag -net_name ${tag}_net
      puts "eco: fast-corner hold at $name: delay cell before [get_full_name $chosen]"
      incr added
    }
  }
  return $added
}

# The fast rounds' misses in HS that the next slow round mends
set left_file [setting ECO_LEFT_FILE]
set fast_left {}
if {[file exists $left_file]} {
  set in [open $left_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
      dict set fast_left [lindex $line 0] [lindex $line 1]
    }
  }
  close $in
}

# Repair
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
set margin [expr {$margin_ps * $units}]
set hold_guard_ps [setting ECO_HOLD_GUARD_PS]
set hold_cost_ps [setting ECO_HOLD_COST_PS]
foreach step $steps {
  switch $step {
    design { repair_design }
    setup { repair_timing -setup -setup_margin $margin }
    hold {
      if {$corner eq "slow"} {
        repair_timing -hold -hold_margin $margin
      }
      hold_cells $margin_ps $hold_guard_ps $hold_cost_ps
    }
  }
}

# A slow round mends what the fast rounds in HS left; a fast round in HS
# hands its misses on
if {$corner eq "slow" && $mode eq "hs" && "hold" in $steps && [dict size $fast_left]} {
  branch_cells $margin_ps $hold_guard_ps [setting ECO_FAST_CELL_PS]
  set fast_left {}
} elseif {$corner ne "slow" && $mode eq "hs"} {
  set fast_left [dict merge $fast_left $::hold_left]
}
set out [open $left_file w]
dict for {name slack} $fast_left {
  puts $out [list $name $slack]
}
close $out

# The slow rounds measure the setup slack that the fast rounds keep
if {$corner eq "slow" && $mode eq "hs"} {
  set slow_slacks {}
  foreach entry [report_endpoints max 300] {
    dict set slow_slacks [lindex $entry 1] [lindex $entry 2]
  }
  puts "eco: [dict size $slow_slacks] endpoints within 300 ps of setup at the slow corner"
}
write_slow_slacks

# Legalize the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets whose pins changed or moved lose their wires and are routed again
lassign [snapshot] insts_after nets_after
set touched {}
set new_cells 0
set changed_cells 0
dict for {name place} $insts_after {
  if {![dict exists $insts_before $name]} {
    incr new_cells
  } elseif {[dict get $insts_before $name] ne $place} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set removed_cells 0
foreach name [dict keys $insts_before] {
  if {![dict exists $insts_after $name]} {
    incr removed_cells
  }
}
puts "eco: $new_cells new cells, $changed_cells resized or moved, $removed_cells removed; [dict size $touched] nets to route, $rewired of them had wires"

# Route the touched nets globally; their guides stay in the database
global_route -end_incremental
set out [open $report_file w]
puts $out "round mode $mode corner $corner steps {$steps} margin_ps $margin_ps"
puts $out "before $before"
puts $out "cells new $new_cells changed $changed_cells removed $removed_cells nets_opened [dict size $touched]"
if {!$route} {
  close $out
  write_db [setting ECO_OUT]
  exit
}

# Last round: route every open net in detail
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco: $open_nets nets to route in detail"
set drt_args [list -output_drc [file rootname $report_file]_drc.rpt -verbose 1]
detailed_route {*}$drt_args
set antennas [check_antennas]

# Fill again and connect the new cells' supplies
filler_placement $fill_masters
global_connect
check_placement
write_db [setting ECO_OUT]

# The result on the new wires
extract eco_after
set after [figures]
puts "eco: $round after: $after"
puts $out "routed_in_detail $open_nets"
puts $out "after $after"
puts $out "antenna_nets $antennas"
close $out
