# Newmarket-AGG top: delay cells for the hold misses of the routed wires
#
# The repair rounds before detailed routing time the top on global-route
# parasitics, and on the first release run (commit ed26521) they read the
# scan link from u_bypass.safety_data[16] into u_regs.lane_rdata[1][11] as
# +26.1 ps of hold at the fast corner in HS, where sign-off's extraction
# read -26.7 ps: the global-route estimate put the launching port branch's
# clock 92 ps late and the capturing register tree's 45 ps late. Here the
# wires of the router's first passes, where every net is routed and some
# thousands of local violations are left, are extracted and timed in
# sessions of their own, one corner and one mode each, as sign-off times
# them (eco_hold.tcl), and each endpoint under the trigger
# below gets HB1xp67 cells in front of its pin as far as slow-corner setup
# allows. The cells are legalized with every other cell locked and their
# nets routed globally; the router's repair passes that follow
# (droute_rest.tcl) route them with the rest. The database before the
# change is kept as 5_2_route_pre_eco.odb.
#
# droute_rest.tcl sources this file with the routed database loaded.

# The timing sessions, corner:mode:view:task, the view being the
# partition's (eco_hold.tcl). Sign-off reads the partitions' HS view in
# every mode, and the shift view relates the lane-tree chain ends to
# scan_clk, so shift is timed with both. The ports session lists the port
# paths in shift at the slow corner under the guard below, and the last
# session gives the cells.
set eco_rounds {fast:hs:hs:list fast:ls:ls:list fast:shift:shift:list fast:shift:hs:list
  slow:shift:shift:ports slow:hs:hs:cells}

# An endpoint whose hold slack at the fast corner lies under the trigger
# gets cells up to the margin, about 12 ps each at the fast corner and 50 ps
# at the slow one, as far as setup at the slow corner in HS keeps the guard.
# The router's repair passes after the cells move the wires near each of
# its violations, which moves the slack of unchanged paths a little; the
# trigger lies above zero for that (on the release 1.0 run's routed top ten
# endpoints at FF in HS lay between 0 and 5 ps).
set ::env(ECO_HOLD_TRIGGER_PS) 5
set ::env(ECO_HOLD_MARGIN_PS) 10
set ::env(ECO_FAST_CELL_PS) 12
set ::env(ECO_CELL_COST_PS) 50
set ::env(ECO_SETUP_GUARD_PS) 20

# Port paths in shift at the slow corner keep the guard of hold that flat
# timing's mean arrival asks for (34 ps below sign-off's reading in the
# seventh pass, see eco_hold.tcl), with a margin; an HB1xp67 gives about
# 25 ps there. The PHY inputs are left out: their budget counts from the
# lane registers in sign-off and flat timing alike.
set ::env(ECO_PORT_GUARD_PS) 50
set ::env(ECO_SLOW_CELL_PS) 25

# A port endpoint listed only at the slow corner counts its cell's own
# delay against HS setup at the slow corner there, with no guard of its
# own: in the eighth pass (run newmarket_agg_signoff_7) the HB1xp67 cells
# on port paths added 28 to 37 ps of late delay at SS (one on a long wire
# 82 ps), and an HB1xp67's LVT twin, which the final stage may swap in,
# about 8 ps less; the final stage's setup sessions keep a margin of their
# own (rules.mk). Under the general cost of 50 ps with the 20 ps guard, the
# nine u_counters.update_* registers and u_stage.skid_valid behind
# isp_ready (31 to 47 ps of setup here, hold 31 to 44 ps as sign-off times
# the top, about 38 ps less flat) got no cell, and flat timing read -8.1 ps
# of hold in shift at SS there.
set ::env(ECO_PORT_CELL_COST_PS) 30
set ::env(ECO_PORT_SETUP_GUARD_PS) 0
set ::env(ECO_PORTS) {isp_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}

set eco_script [file join [file dirname [file normalize [info script]]] eco_hold.tcl]
set eco_results $::env(RESULTS_DIR)
set eco_reports $::env(REPORTS_DIR)
set eco_pre $eco_results/5_2_route_pre_eco.odb
set eco_hold_file $eco_reports/eco_hold_misses.txt
set eco_edits_file $eco_reports/eco_hold_edits.txt
set eco_spef $eco_results/5_2_route_eco.spef
set eco_report $eco_reports/eco_hold.rpt
file delete -force $eco_hold_file $eco_edits_file $eco_spef $eco_report $eco_reports/eco_hold_worse.txt
write_db $eco_pre

# Timing sessions on the database as routed so far. If one
# fails, no cell goes in and the router's passes go on without them.
set eco_start [clock seconds]
set eco_failed [catch {
foreach eco_spec $eco_rounds {
  lassign [split $eco_spec :] eco_corner eco_mode eco_view eco_task
  set eco_log $::env(LOG_DIR)/5_2_route_eco_${eco_corner}_${eco_mode}_${eco_view}_$eco_task.log
  puts "post_drt: hold at the routed wires, $eco_mode at the $eco_corner corner ($eco_view view): $eco_task"
  set ::env(ECO_TASK) $eco_task
  set ::env(ECO_CORNER) $eco_corner
  set ::env(ECO_MODE) $eco_mode
  set ::env(ECO_VIEW_MODE) $eco_view
  set ::env(ECO_IN) $eco_pre
  set ::env(ECO_SPEF) $eco_spef
  set ::env(ECO_HOLD_FILE) $eco_hold_file
  set ::env(ECO_EDITS) $eco_edits_file
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 $eco_script >& $eco_log
  foreach eco_line [split [exec grep {^eco_hold:} $eco_log] "\n"] {
    puts "post_drt: $eco_line"
  }
}
} eco_message]
if {$eco_failed} {
  puts "post_drt: a timing session failed, so no delay cell goes in: $eco_message"
  set eco_out [open $eco_edits_file w]
  close $eco_out
}

# The delay cells
set eco_edits {}
set eco_in [open $eco_edits_file]
foreach eco_line [split [string trim [read $eco_in]] "\n"] {
  if {$eco_line ne ""} {
    lappend eco_edits $eco_line
  }
}
close $eco_in
set eco_block [ord::get_db_block]
set eco_cells 0
# A failure from here on stops the step; the make target then routes the
# database on without the cells
if {[llength $eco_edits] && [catch {
  set eco_before {}
  foreach eco_inst [$eco_block getInsts] {
    dict set eco_before [$eco_inst getName] 1
  }
  # With both corners loaded each cell name is found in two libraries; the
  # first read, the slow one, is the one the netlist links
  set eco_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0]
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
  # The legalizer is set up before insert_buffer, which stopped on an unset
  # one in the repair rounds (SIGFPE in Opendp::pointOffMacro); the
  # placement is legal, so nothing moves. Filler cells come after this
  # stage, and none stands in the way.
  remove_fillers
  detailed_placement
  global_route -start_incremental
  foreach eco_edit $eco_edits {
    lassign $eco_edit eco_name eco_count
    set eco_pins [get_pins -quiet $eco_name]
    if {[llength $eco_pins] != 1} {
      regsub -all {([][])} $eco_name {\\\1} eco_escaped
      set eco_pins [get_pins -quiet $eco_escaped]
    }
    if {[llength $eco_pins] != 1} {
      error "post_drt.tcl: the pin $eco_name matches [llength $eco_pins] pins"
    }
    for {set eco_i 0} {$eco_i < $eco_count} {incr eco_i} {
      incr eco_cells
      insert_buffer -buffer_cell $eco_cell -load_pins $eco_pins \
        -buffer_name eco_hold$eco_cells -net_name eco_hold_net$eco_cells
    }
    puts "post_drt: $eco_count delay cells before $eco_name"
  }
  set eco_locked {}
  foreach eco_inst [$eco_block getInsts] {
    if {[dict exists $eco_before [$eco_inst getName]] && [$eco_inst getPlacementStatus] eq "PLACED"} {
      $eco_inst setPlacementStatus LOCKED
      lappend eco_locked $eco_inst
    }
  }
  detailed_placement
  foreach eco_inst $eco_locked {
    $eco_inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  puts "post_drt: $eco_cells delay cells placed and routed globally"
} eco_message]} {
  set eco_flag [open $eco_reports/eco_hold_worse.txt w]
  puts $eco_flag "error: $eco_message"
  close $eco_flag
  error "post_drt.tcl: the delay cells failed: $eco_message"
}
set eco_out [open $eco_report w]
puts $eco_out "eco_hold cells $eco_cells endpoints [llength $eco_edits] seconds [expr {[clock seconds] - $eco_start}]"
close $eco_out
puts "post_drt: [llength $eco_edits] endpoints, $eco_cells delay cells, [expr {[clock seconds] - $eco_start}] s"
