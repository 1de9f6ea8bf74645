# Newmarket-AGG top repair rounds after global routing
#
# One round repairs the global-routed top in one mode at one corner, on
# global-route parasitics:
#  1. load the corner, with the partition's view of the mode, and the mode's
#     constraints;
#  2. repair what REPAIR_STEPS names (design: slew and capacitance; setup;
#     hold), and legalize the new and resized cells with every other cell
#     locked;
#  3. route the touched nets globally again, and report the round's result.
# Detailed routing follows the last round. The rounds aim above zero by the
# margins, since the first full pass lost up to 49 ps of setup and 25 ps of
# hold between placement parasitics and extracted wires. They run before
# detailed routing because on the routed top, the incremental detailed
# route after a post-route repair did not converge (run
# newmarket_agg_eco_1). Each round loads one corner, since with several
# loaded a generated clock's latency mixes them, and one mode, since the
# port budgets' reference pins keep a second mode's constraints out of a
# session.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repair_rounds.tcl: $name is not set"
  }
  return $::env($name)
}

set mode [setting REPAIR_MODE]
set corner [setting REPAIR_CORNER]
set steps [setting REPAIR_STEPS]
set report_file [setting REPAIR_REPORT]
set setup_margin_ps [setting REPAIR_SETUP_MARGIN_PS]
set hold_margin_ps [setting REPAIR_HOLD_MARGIN_PS]
foreach step $steps {
  if {$step ni {design setup hold}} {
    error "repair_rounds.tcl: unknown step $step in REPAIR_STEPS"
  }
}

# Load the corner with the partition's view of this mode, or of the mode
# that the round names
set view_mode [setting REPAIR_VIEW_MODE]
set lane_lib $::env(AGG_LANE_VIEWS)/agg_lane_${view_mode}_$corner.lib
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $lane_lib
  }
  read_liberty $lib
}
read_db [setting REPAIR_IN]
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

# Global-route parasitics, from the guides in the database
estimate_parasitics -global_routing

# Read the constraints again on these parasitics. The port budgets count
# from the register nearest the mean clock arrival, and sign-off picks it
# on its extraction. Picked without wires, it was a scan lockup latch on a
# gated branch, 80 ps after the mean on the wires, so that the isp_ready
# paths read about 80 ps short and repair could not meet them.
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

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

set round "$mode $corner ($steps, $view_mode view)"
set before [figures]
puts "repair: $round before: $before"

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
    error "repair_rounds.tcl: the report's pin $name matches [llength $pins] pins"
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
set slack_file [setting REPAIR_SLACK_FILE]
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
  error "repair_rounds.tcl: no slow-corner slacks in $slack_file; a slow round comes first"
}
proc write_slow_slacks {} {
  set out [open $::slack_file w]
  dict for {name slack} $::slow_slacks {
    puts $out [list $name $slack]
  }
  close $out
}

# Hold repair by delay cells at the endpoints: each endpoint short of the
# margin gets an HB1xp67 in front of its pin, up to ten deep, so that no
# path but its own slows down. A cell goes in only where setup at the slow
# corner keeps guard_ps after it: at the slow corner the timer's own slack
# counts, and at the fast corner the slow rounds' slack less cost_ps, the
# cell's slow-corner delay with its wire, for each cell added. The rest are
# listed. At the fast corner this replaces repair_timing -hold, which sees
# no slow-corner setup and put 240 ps of delay cells on isp_ready in a trial.
proc hold_cells {margin_ps guard_ps cost_ps} {
  set added 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set found 0
    foreach entry [report_endpoints min $margin_ps] {
      lassign $entry pin name hold

      # Leave the lane-tree chain ends to the mode's own view. A view of
      # another mode relates them to the lane clocks, which in shift run on
      # scan_clk, so its hold there belongs to no path of the mode.
      if {$::view_mode ne $::mode && [regexp {^(scan_out\[(0|1|4|5|8|9|12|13)\]|u_lane[0-3]/scan_in\[[01]\])$} $name]} {
        continue
      }
      if {$pin eq ""} {
        set port [get_ports $name]
        if {[get_property $port direction] ne "output"} {
          puts "repair: hold at port $name left: hold slack $hold ps"
          continue
        }
      }
      if {$::corner eq "slow"} {
        set setup [get_property [expr {$pin eq "" ? $port : $pin}] slack_max]
        set room [expr {$setup eq "" || $setup eq "INF" ? 1e9 : $setup}]
      } else {
        set setup [expr {[dict exists $::slow_slacks $name] ? [dict get $::slow_slacks $name] : 300.0}]
        set room [expr {$setup - $cost_ps}]
      }
      if {$room < $guard_ps} {
        puts "repair: hold at $name left: hold slack $hold ps, slow-corner setup slack $setup ps"
        dict set ::hold_left $name $hold
        continue
      }
      set tag "repair_${::mode}_${::corner}_hold[incr ::hold_cell_count]"
      if {$pin eq ""} {
        # An output port: the cell goes on the port's net, after its driver.
        # The net is found through the database, since get_nets takes no
        # port (STA-0100).
        set port_net [[[ord::get_db_block] findBTerm $name] getNet]
        insert_buffer -buffer_cell [get_lib_cells HB1xp67_ASAP7_75t_R] -net [get_nets [$port_net getName]] \
          -buffer_name $tag -net_name ${tag}_net
      } else {
        insert_buffer -buffer_cell [get_lib_cells HB1xp67_ASAP7_75t_R] -load_pins $pin \
          -buffer_name $tag -net_name ${tag}_net
      }
      if {$::corner ne "slow"} {
        dict set ::slow_slacks $name [expr {$setup - $cost_ps}]
      }
      incr found
    }
    puts "repair: hold pass $pass put delay cells before $found pins"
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
    if {[llength [get_ports -quiet $name]]} {
      puts "repair: fast-corner hold at port $name left"
      continue
    }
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
        puts "repair: fast-corner hold at $name left: no pin on its shortest path keeps $guard_ps ps of slow-corner setup"
        break
      }
      set tag "repair_${::mode}_${::corner}_branch[incr ::hold_cell_count]"
      insert_buffer -buffer_cell [get_lib_cells HB1xp67_ASAP7_75t_R] -load_pins $chosen \
        -buffer_name $tag -net_name ${tag}_net
      puts "repair: fast-corner hold at $name: delay cell before [get_full_name $chosen]"
      incr added
    }
  }
  return $added
}

# The fast rounds' misses in HS that the next slow round mends
set left_file [setting REPAIR_LEFT_FILE]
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

# Repair. The legalizer is set up first, since insert_buffer legalizes each
# new cell through it and stopped on an unset legalizer (SIGFPE in
# Opendp::pointOffMacro) in a round without repair_timing; the placement is
# legal, so nothing moves.
detailed_placement
if {[info exists ::env(REPAIR_FRESH_ROUTE)] && $::env(REPAIR_FRESH_ROUTE) eq "1"} {
  puts "repair: routing every net globally again before the round"
  global_route -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
set hold_guard_ps [setting REPAIR_HOLD_GUARD_PS]
set hold_cost_ps [setting REPAIR_HOLD_COST_PS]
foreach step $steps {
  switch $step {
    design { repair_design -slew_margin [setting REPAIR_SLEW_MARGIN_PCT] }
    setup { repair_timing -setup -setup_margin [expr {$setup_margin_ps * $units}] }
    hold {
      if {$corner eq "slow"} {
        repair_timing -hold -hold_margin [expr {$hold_margin_ps * $units}]
      }
      hold_cells $hold_margin_ps $hold_guard_ps $hold_cost_ps
    }
  }
}

# A slow round in HS mends what the fast rounds left; a fast round, in HS
# or in shift, hands its misses on, each endpoint with the worst slack that
# a round left it. The registers behind isp_ready miss hold in shift too,
# where their port budget holds as in HS, by up to 21 ps.
if {$corner eq "slow" && $mode eq "hs" && "hold" in $steps && [dict size $fast_left]} {
  branch_cells $hold_margin_ps $hold_guard_ps [setting REPAIR_FAST_CELL_PS]
  set fast_left {}
} elseif {$corner ne "slow"} {
  dict for {name slack} $::hold_left {
    if {![dict exists $fast_left $name] || $slack < [dict get $fast_left $name]} {
      dict set fast_left $name $slack
    }
  }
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
  puts "repair: [dict size $slow_slacks] endpoints within 300 ps of setup at the slow corner"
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

# Count the changes
lassign [snapshot] insts_after nets_after
set new_cells 0
set changed_cells 0
dict for {name place} $insts_after {
  if {![dict exists $insts_before $name]} {
    incr new_cells
  } elseif {[dict get $insts_before $name] ne $place} {
    incr changed_cells
  }
}
set removed_cells 0
foreach name [dict keys $insts_before] {
  if {![dict exists $insts_after $name]} {
    incr removed_cells
  }
}
puts "repair: $new_cells new cells, $changed_cells resized or moved, $removed_cells removed"

# Route the touched nets globally again, and report the round's result
global_route -end_incremental
estimate_parasitics -global_routing
set after [figures]
puts "repair: $round after: $after"
write_db [setting REPAIR_OUT]
set out [open $report_file w]
puts $out "round mode $mode corner $corner steps {$steps} setup_margin_ps $setup_margin_ps hold_margin_ps $hold_margin_ps"
puts $out "before $before"
puts $out "after $after"
puts $out "cells new $new_cells changed $changed_cells removed $removed_cells"
close $out
