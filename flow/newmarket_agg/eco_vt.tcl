# Newmarket-AGG top: threshold swaps on the routed top
#
# The ASAP7 LVT and SLVT cells have the RVT cells' outlines, pins and
# obstructions; only the threshold implant layer and the name differ.
# Swapping a cell between the flavours therefore changes no placement and no
# wire, so this post-route repair needs neither legalization nor routing. It
# runs in one session a corner and mode, on the routed top's extracted
# wires:
#  slow:  the partitions' scan_clk delay stages to SLVT (see below); then
#         setup at the slow corner in HS. Each endpoint short of the margin
#         has every RVT logic cell of its worst path swapped to LVT, pass by
#         pass, until the endpoints meet the margin or no RVT cell is left
#         on their paths. Delay cells (HB*) keep their flavour, since they
#         are there for hold, and so do the guard's cells.
#  guard: hold in shift at the slow corner. Each cell on a hold path from
#         the ports ECO_PORTS whose slack lies under ECO_PORT_GUARD_PS keeps
#         its flavour from then on (ECO_PROTECT), and a swapped one goes
#         back to RVT where the slow session left ECO_GUARD_SETUP_PS of setup
#         through it (the isp_ready paths' first cells serve the longest
#         paths into the ISP stage as well, and stay). The guard is the routing step's (post_drt.tcl): flat
#         timing counts these ports' budgets from the mean arrival over both
#         levels' registers and reads their hold about 34 ps below sign-off
#         at the slow corner in shift (eco_hold.tcl). In the seventh pass
#         (run newmarket_agg_signoff_6) the setup swaps sped the isp_ready
#         paths into the ISP stage by more than 26 ps, and flat timing read hold
#         misses of -10.4 ps at 31 of them. A second slow session then
#         repairs what the reverted cells leave short, with other cells.
#  fast:  hold at the fast corner in HS. A swap makes a cell faster on every
#         path through it, so each endpoint that misses hold here and has a
#         swapped cell on its shortest path gets those cells back to RVT.
# The swaps are written to ECO_SWAPS (instance, old and new master), which
# each later session reads and rewrites. A first session (ECO_CORNER=extract)
# extracts the routed wires into ECO_SPEF, which the others read, since
# the wires are the same and the platform has one set of extraction rules.
# It writes no database: extraction drops the router's patches from the
# database (a trial that wrote the database after extracting left ten M2
# patches at register pins out of the GDS).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_vt.tcl: $name is not set"
  }
  return $::env($name)
}

set step [setting ECO_CORNER]
if {$step ni {extract guard slow fast}} {
  error "eco_vt.tcl: ECO_CORNER is $step, not extract, guard, slow or fast"
}
set corner [expr {$step eq "guard" ? "slow" : $step}]
set spef_file [setting ECO_SPEF]
if {$step eq "extract"} {
  read_db [setting ECO_IN]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  puts "eco: extracted the routed wires to $spef_file"
  exit
}
set mode [expr {$step eq "guard" ? "shift" : "hs"}]
set margin_ps [setting ECO_SETUP_MARGIN_PS]
set hold_margin_ps [setting ECO_HOLD_MARGIN_PS]
set swaps_file [setting ECO_SWAPS]
set report_file [setting ECO_REPORT]

# The corner's Liberty, RVT as the flow reads it and the LVT and SLVT twins
# beside it. Sign-off reads the partitions' HS view in every mode.
set libs {}
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $::env(AGG_LANE_VIEWS)/agg_lane_hs_$corner.lib
  }
  lappend libs $lib
  if {[string match *_RVT_* [file tail $lib]]} {
    foreach flavour {LVT SLVT} {
      set twin [file join [file dirname $lib] [string map [list _RVT_ _${flavour}_] [file tail $lib]]]
      if {![file exists $twin]} {
        error "eco_vt.tcl: no $flavour Liberty $twin beside $lib"
      }
      lappend libs $twin
    }
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db [setting ECO_IN]
set db [ord::get_db]
set block [ord::get_db_block]

# The LVT and SLVT cells' LEF, once
foreach tag {L SL} {
  set vt_lef [lindex [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
  if {[$db findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
    read_lef -library $vt_lef
    puts "eco: read the cells of flavour $tag from $vt_lef"
  }
}

# The routed wires' parasitics, then the constraints with the tree built,
# in sign-off's order: the port budgets' reference arrivals are taken as the
# constraints are read, so the wires come first. The session's corner picks
# the partition's clock insertion for the PHY budget, as sign-off's does.
read_spef $spef_file
set ::clock_tree_built 1
set ::timing_corner $corner
read_sdc $::env(TOP_SDC_DIR)/newmarket_agg_$mode.sdc
set_propagated_clock [all_clocks]

set units [sta::unit_scale time]
proc figures {} {
  return [format "setup_ps %.1f tns_ps %.1f hold_ps %.1f setup_endpoints %d hold_endpoints %d" \
    [expr {[sta::worst_slack_cmd max] / $::units}] [expr {[sta::total_negative_slack_cmd max] / $::units}] \
    [expr {[sta::worst_slack_cmd min] / $::units}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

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
    error "eco_vt.tcl: the report's pin $name matches [llength $pins] pins"
  }
  return [lindex $pins 0]
}

# Endpoints with slack under slack_max, from the report's text, as
# {name slack}, in the constraints' unit (ps); register and macro pins
# only, since an output port's path is left to the port budget
proc report_endpoints {path_delay slack_max} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -group_path_count 100000 -slack_max $slack_max -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> name kind slack]} {
      if {$kind ni {input output}} {
        lappend found [list $name $slack]
      }
    }
  }
  return $found
}

# Instances on the worst path of one delay type to a pin, from the report's
# text, in path order; the clock path is not expanded in this format
proc path_instances {path_delay name} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -to [pin_named $name] -fields {input_pins} -digits 4
  set text [sta::redirect_string_end]
  set insts {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)/[^/\s]+\s+\((\S+)\)} $line -> inst cell]} {
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# The swaps so far: instance -> {old master, new master}; and the setup
# slack at the slow corner in HS through each swapped cell, as the last slow
# session left it
set swaps {}
set swap_setup {}
if {[file exists $swaps_file]} {
  set in [open $swaps_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
      dict set swaps [lindex $line 0] [lrange $line 1 2]
      if {[llength $line] > 3} {
        dict set swap_setup [lindex $line 0] [lindex $line 3]
      }
    }
  }
  close $in
}
proc write_swaps {} {
  set out [open $::swaps_file w]
  dict for {inst masters} $::swaps {
    set line [list $inst {*}$masters]
    if {[dict exists $::swap_setup $inst]} {
      lappend line [dict get $::swap_setup $inst]
    }
    puts $out $line
  }
  close $out
}

# The worst setup slack through a cell's outputs, in ps; INF where no
# constrained path runs through it
proc setup_through {inst_name} {
  set worst INF
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to {inst_name master_name} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master_name] 0]
}

set before [figures]
puts "eco: $mode at the $corner corner before: $before"

# The guard's cells: instances that keep their flavour
set protect_file [setting ECO_PROTECT]
set protect {}
if {[file exists $protect_file]} {
  set in [open $protect_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
      dict set protect $line 1
    }
  }
  close $in
}

if {$step eq "guard"} {
  # The cells of each port endpoint's shortest path while it lies under the
  # guard, the capturing register aside: each keeps its flavour from here
  # on, and a swapped one goes back. Its other paths keep their swaps, since
  # they may be the endpoint's longest ones (the isp_ready paths have both).
  set guard_ps [setting ECO_PORT_GUARD_PS]
  set setup_room_ps [setting ECO_GUARD_SETUP_PS]
  set kept {}
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends 0
    set reverted 0
    foreach path_end [find_timing_paths -from [get_ports [setting ECO_PORTS]] -path_delay min \
                        -slack_max $guard_ps -group_path_count 100000 -endpoint_path_count 1] {
      incr ends
      set endpoint_inst [[get_property $path_end endpoint] instance]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [$pin instance] eq $endpoint_inst} {
          continue
        }
        set inst_name [get_full_name [$pin instance]]
        if {[dict exists $swaps $inst_name]} {
          # Back only with setup to spare, as the slow session left it
          set room [expr {[dict exists $swap_setup $inst_name] ? [dict get $swap_setup $inst_name] : -1e9}]
          if {$room ne "INF" && $room < $setup_room_ps} {
            dict set kept $inst_name $room
            continue
          }
          swap_to $inst_name [lindex [dict get $swaps $inst_name] 0]
          dict unset swaps $inst_name
          incr reverted
        }
        dict set protect $inst_name 1
      }
    }
    puts "eco: guard pass $pass: $ends port paths under $guard_ps ps of hold, $reverted cells back to RVT; [figures]"
    if {$reverted == 0} {
      break
    }
  }
  set out [open $protect_file w]
  foreach inst_name [lsort [dict keys $protect]] {
    puts $out $inst_name
  }
  close $out
  puts "eco: [dict size $protect] cells keep their flavour; [dict size $kept] swapped cells on those paths stay, with under $setup_room_ps ps of setup through them ([join [lsort [dict keys $kept]] {, }])"
}

if {$step eq "slow"} {
  # The partitions' scan_clk delay stages (gated_clocks.tcl) line the lane
  # trees up with the core tree in shift at the slow corner on placement
  # estimates. On the release 1.0 run's layout, flat timing in shift put the
  # lane trees about 55 ps after the partitions' own core trees at the fast
  # corner, and read hold misses at the schedule SRAMs' write data inside
  # partitions 0 to 2 (the SRAMs want 50 ps of hold): 22 at the fast corner,
  # down to -26.3 ps, 8 at the typical and 5 at the slow one. With the 32
  # stages in LVT the same timing read 2 (down to -5.9 ps) at the fast
  # corner and none at the typical and slow ones, and no path across the
  # partitions' boundaries lost hold; with the two tree buffers that feed
  # nothing but partitions 0 to 2's stages in LVT as well, the fast corner
  # read -0.9 and -0.1 ps there. The stages, and every buffer upstream of
  # them whose loads are all such cells, carry scan_clk to the partitions
  # alone, so they swap together. With the same 34 cells in SLVT instead
  # (a trial on the seventh pass's netlist, run newmarket_agg_signoff_6),
  # flat timing in shift read no hold miss at the fast corner (+4.4 ps,
  # scan_in[15] into partition 3) and moved the mean scan_clk arrival at
  # the slow corner 15 ps earlier, which the port guard above covers.
  set lane_cells {}
  foreach cell [get_cells -quiet clkscan_delay_*] {
    dict set lane_cells [get_full_name $cell] 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst_name [dict keys $lane_cells] {
      set input_net [[[$block findInst $inst_name] findITerm A] getNet]
      set driver [$input_net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_name [[$driver getInst] getName]
      if {[dict exists $lane_cells $driver_name] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set only_lanes 1
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $lane_cells [[$iterm getInst] getName]]} {
          set only_lanes 0
        }
      }
      if {$only_lanes} {
        dict set lane_cells $driver_name 1
        set grown 1
      }
    }
  }
  set lane_stages 0
  foreach inst_name [dict keys $lane_cells] {
    set master [[[$block findInst $inst_name] getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
      swap_to $inst_name ${base}_ASAP7_75t_SL
      dict set swaps $inst_name [list $master ${base}_ASAP7_75t_SL]
      incr lane_stages
    }
  }
  puts "eco: $lane_stages cells that carry scan_clk to the partitions alone swapped to SLVT ([join [lsort [dict keys $lane_cells]] {, }]); [figures]"

  # Swap the RVT logic cells of each short endpoint's worst path
  for {set pass 1} {$pass <= 10} {incr pass} {
    set swapped 0
    set short [report_endpoints max $margin_ps]
    foreach entry $short {
      set name [lindex $entry 0]
      foreach inst_name [path_instances max $name] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [dict exists $swaps $inst_name] || [dict exists $protect $inst_name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [string match HB* $base]} {
          continue
        }
        if {[$db findMaster ${base}_ASAP7_75t_L] eq "NULL" || [llength [get_lib_cells -quiet ${base}_ASAP7_75t_L]] == 0} {
          continue
        }
        swap_to $inst_name ${base}_ASAP7_75t_L
        dict set swaps $inst_name [list $master ${base}_ASAP7_75t_L]
        incr swapped
      }
    }
    puts "eco: setup pass $pass: [llength $short] endpoints under $margin_ps ps, $swapped cells swapped to LVT; [figures]"
    if {$swapped == 0} {
      break
    }
  }
  # An endpoint that still misses setup takes the guard's cells of its worst
  # path too, one at a time from the endpoint back, until it has 2 ps (the
  # slow sessions' parasitics and sign-off's gave the same worst setup in
  # the eighth pass, 9.8 ps): sign-off's setup comes before the guard's margin for
  # flat timing, and the cells nearest the endpoint are shared by the
  # fewest port paths. In the ninth pass's first final stage (commit
  # 7c49dc8) the guard kept isp_ready's input buffer and first gate in RVT,
  # since the new delay cells behind isp_ready had left the first slow
  # session no reason to swap them, and the second slow session ended at
  # -1.4 ps of setup at u_stage.isp_data[0] with no other cell on that path
  # to swap. On a copy of the eighth pass's routed top with the same delay
  # cells, all ten guard's cells of the two missing paths in LVT at once
  # gave +14.3 ps of setup there, and flat timing in shift at the slow
  # corner read -6.6 ps of hold at 22 ISP-stage endpoints.
  set miss_ps 2
  set miss_swapped 0
  foreach entry [report_endpoints max $miss_ps] {
    set name [lindex $entry 0]
    set slack [get_property [pin_named $name] slack_max]
    foreach inst_name [lreverse [path_instances max $name]] {
      if {$slack >= $miss_ps} {
        break
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [dict exists $swaps $inst_name] || ![dict exists $protect $inst_name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [string match HB* $base]} {
        continue
      }
      if {[$db findMaster ${base}_ASAP7_75t_L] eq "NULL" || [llength [get_lib_cells -quiet ${base}_ASAP7_75t_L]] == 0} {
        continue
      }
      swap_to $inst_name ${base}_ASAP7_75t_L
      dict set swaps $inst_name [list $master ${base}_ASAP7_75t_L]
      incr miss_swapped
      set slack [get_property [pin_named $name] slack_max]
      puts [format "eco: %s short of setup; the guard's %s swapped to LVT: %.1f ps" $name $inst_name $slack]
    }
  }
  puts "eco: $miss_swapped of the guard's cells swapped to LVT for endpoints under $miss_ps ps; [figures]"
} elseif {$step eq "fast"} {
  # Swap back the cells on the shortest path of each hold miss
  for {set pass 1} {$pass <= 10} {incr pass} {
    set reverted 0
    set short [report_endpoints min $hold_margin_ps]
    foreach entry $short {
      set name [lindex $entry 0]
      foreach inst_name [path_instances min $name] {
        if {![dict exists $swaps $inst_name]} {
          continue
        }
        swap_to $inst_name [lindex [dict get $swaps $inst_name] 0]
        dict unset swaps $inst_name
        incr reverted
      }
    }
    puts "eco: hold pass $pass: [llength $short] endpoints under $hold_margin_ps ps, $reverted cells back to RVT; [figures]"
    if {$reverted == 0} {
      break
    }
  }
}
if {$step eq "slow"} {
  dict for {inst_name masters} $swaps {
    dict set swap_setup $inst_name [setup_through $inst_name]
  }
}
write_swaps

set after [figures]
puts "eco: $mode at the $corner corner after: $after"
write_db [setting ECO_OUT]
set out [open $report_file w]
puts $out "eco mode $mode corner $corner setup_margin_ps $margin_ps hold_margin_ps $hold_margin_ps"
puts $out "before $before"
puts $out "after $after"
puts $out "swaps [dict size $swaps] guarded [dict size $protect]"
close $out
