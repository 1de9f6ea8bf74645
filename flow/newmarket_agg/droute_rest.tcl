# Newmarket-AGG top: detailed routing resumed on routed wires
#
# Reads a database whose nets all have wires (DROUTE_IN: that of the
# router's first passes, droute_first.tcl, or of an earlier resumed part),
# with the violations that remain, puts in the delay cells for hold
# (post_drt.tcl, when DROUTE_ECO_HOLD is 1), then runs the router pass by
# pass, and writes DROUTE_OUT:
#  1. one pass that keeps every net that has wires and routes those that
#     have none (the router's incremental mode), with the clip and costs of
#     the schedule's first row, as a router started afresh on a routed
#     database makes it (the first pass of a run takes the router's
#     boundary pins from clips at offset 0, and aborts at another offset);
#     the router finds the violations there;
#  2. on the first part's database (DROUTE_FIRST_LAST_PASS 1), the
#     schedule's third row (pass 2) in its own rip-up mode, which rips up
#     every net of each clip at a new offset, as in a run in one piece;
#  3. the repair passes of the router's own schedule from the next pass on
#     (from its fourth row at the earliest), until no violation is left or
#     the schedule ends (or DROUTE_LAST_PASS).
# A router started afresh on a routed database makes its first three passes
# in incremental mode whatever their schedule says, each taking as long as
# a full pass (about 21 min on 14 threads on the tenth pass's machine,
# run newmarket_agg_route_7); stepping through the schedule here makes one,
# and then the third row as the schedule has it. In the tenth pass, routed
# in one piece, that row and the next left 3,459 and 204 violations after
# pass 1's 4,040; without it (commit 5656d2f, run newmarket_agg_route_9)
# the repair rows took 374, 162, 100, 24 and 23 from the incremental
# pass's 4,706 in 4 h 34 min, mostly on one thread. The passes keep the
# router's numbering of the schedule: on the first part's database the
# incremental pass is numbered after pass 1 and stands for no row of the
# schedule; on a later part's database it carries the number of the first
# pass not yet run, and the repair passes take the rows after it.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "droute_rest.tcl: $name is not set"
  }
  return $::env($name)
}

set first_last [setting DROUTE_FIRST_LAST_PASS]
set db_in [setting DROUTE_IN]
set db_out [setting DROUTE_OUT]
set eco_hold [setting DROUTE_ECO_HOLD]
set last_pass 64
if {[info exists ::env(DROUTE_LAST_PASS)] && $::env(DROUTE_LAST_PASS) ne ""} {
  set last_pass $::env(DROUTE_LAST_PASS)
}
# A run that must end by a given time (DROUTE_STOP_AT, in seconds since
# 1970) stops before a repair pass that would not end by then, by the
# length of the pass before it and 10 min to write, ends the router and
# writes the database to DROUTE_CHECKPOINT with a line "KEY PASS
# VIOLATIONS" next to it (.txt for .odb), KEY (DROUTE_CHECKPOINT_KEY)
# naming the run's inputs; it then fails, having no finished route.
set stop_at ""
if {[info exists ::env(DROUTE_STOP_AT)] && $::env(DROUTE_STOP_AT) ne ""} {
  set stop_at $::env(DROUTE_STOP_AT)
  set checkpoint [setting DROUTE_CHECKPOINT]
  set checkpoint_key [setting DROUTE_CHECKPOINT_KEY]
}
# A run goes on from such a database with it as DROUTE_IN, its pass as
# DROUTE_FIRST_LAST_PASS and no delay cells: the incremental pass finds its
# violations again. (A first pass in rip-up mode 0 would not: a router
# started afresh has no violations on record, skips every clip and reports
# none.)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $db_in 5_1_grt.sdc
if { ![grt::have_routes] } {
  error "droute_rest.tcl: $db_in has no global route"
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

if {$eco_hold} {
  source [file join [file dirname [file normalize [info script]]] post_drt.tcl]
} else {
  puts "droute_rest: no delay cells for hold in this run"
}

# The arguments of the first part, but for its last pass
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append additional_args " -verbose 1"

# The router's schedule (FlexDR::strategy in the OpenROAD source of this
# release), one row per pass: clip size, offset, maze iterations, then the
# DRC, marker and fixed-shape costs in units of the router's default route
# shape cost S (8) and marker cost M (32), marker decay, rip-up mode (0 DRC,
# 1 all, 2 near DRC, 3 incremental) and whether to follow the guides.
set S 8
set M 32
set schedule {
  {7  0  3  1S 0   1S   0.950 1 1}
  {7 -2  3  1S 1S  1S   0.950 1 1}
  {7 -5  3  1S 1S  1S   0.950 1 1}
  {7  0  8  1S 1M  2S   0.950 0 0}
  {7 -1  8  1S 1M  2S   0.950 0 0}
  {7 -2  8  1S 1M  2S   0.950 0 0}
  {7 -3  8  1S 1M  2S   0.950 0 0}
  {7 -4  8  1S 1M  2S   0.950 0 0}
  {7 -5  8  1S 1M  2S   0.950 0 0}
  {7 -6  8  1S 1M  2S   0.950 0 0}
  {7  0  8  2S 1M  3S   0.950 0 0}
  {7 -1  8  2S 1M  3S   0.950 0 0}
  {7 -2  8  2S 1M  3S   0.950 0 0}
  {7 -3  8  2S 1M  3S   0.950 0 0}
  {7 -4  8  2S 1M  3S   0.950 0 0}
  {7 -5  8  2S 1M  4S   0.950 0 0}
  {7 -6  8  2S 1M  4S   0.950 0 0}
  {7 -3  8  1S 1M  4S   0.950 1 0}
  {7  0  8  4S 1M  4S   0.950 0 0}
  {7 -1  8  4S 1M  4S   0.950 0 0}
  {7 -2  8  4S 1M  10S  0.950 0 0}
  {7 -3  8  4S 1M  10S  0.950 0 0}
  {7 -4  8  4S 1M  10S  0.950 0 0}
  {7 -5  8  1S 1M  10S  0.950 2 0}
  {7 -6  8  4S 1M  10S  0.950 0 0}
  {5 -2  8  1S 1M  10S  0.950 1 0}
  {7  0  8  8S 2M  10S  0.950 0 0}
  {7 -1  8  8S 2M  10S  0.950 0 0}
  {7 -2  8  8S 2M  10S  0.950 0 0}
  {7 -3  8  8S 2M  10S  0.950 0 0}
  {7 -4  8  1S 1M  50S  0.950 2 0}
  {7 -5  8  8S 2M  50S  0.950 0 0}
  {7 -6  8  8S 2M  50S  0.950 0 0}
  {3 -1  8  1S 1M  50S  0.950 1 0}
  {7  0  8  16S 4M 50S  0.950 0 0}
  {7 -1  8  16S 4M 50S  0.950 0 0}
  {7 -2  8  16S 4M 50S  0.950 0 0}
  {7 -3  8  1S 1M  50S  0.950 2 0}
  {7 -4  8  16S 4M 50S  0.950 0 0}
  {7 -5  8  16S 4M 50S  0.950 0 0}
  {7 -6  8  16S 4M 100S 0.990 0 0}
  {3 -2  8  1S 1M  100S 0.990 1 0}
  {7  0 16  16S 4M 100S 0.990 0 0}
  {7 -1 16  16S 4M 100S 0.990 0 0}
  {7 -2 16  1S 1M  100S 0.990 2 0}
  {7 -3 16  16S 4M 100S 0.990 0 0}
  {7 -4 16  16S 4M 100S 0.990 0 0}
  {7 -5 16  16S 4M 100S 0.990 0 0}
  {7 -6 16  16S 4M 100S 0.990 0 0}
  {3  0  8  1S 1M  100S 0.990 1 0}
  {7  0 32  32S 8M 100S 0.999 0 0}
  {7 -1 32  1S 1M  100S 0.999 2 0}
  {7 -2 32  32S 8M 100S 0.999 0 0}
  {7 -3 32  32S 8M 100S 0.999 0 0}
  {7 -4 32  32S 8M 100S 0.999 0 0}
  {7 -5 32  32S 8M 100S 0.999 0 0}
  {7 -6 32  32S 8M 100S 0.999 0 0}
  {3 -1  8  1S 1M  100S 0.999 1 0}
  {7  0 64  1S 1M  100S 0.999 2 0}
  {7 -1 64  64S 16M 100S 0.999 0 0}
  {7 -2 64  64S 16M 100S 0.999 0 0}
  {7 -3 64  64S 16M 100S 0.999 0 0}
  {7 -4 64  64S 16M 100S 0.999 0 0}
  {7 -5 64  64S 16M 100S 0.999 0 0}
  {7 -6 64  64S 16M 100S 0.999 0 0}
}
if {[llength $schedule] != 65} {
  error "droute_rest.tcl: the schedule has [llength $schedule] rows, not 65"
}

# A cost in units of S or M, or 0
proc cost {value} {
  if {$value eq "0"} {
    return 0
  }
  if {![regexp {^([0-9]+)([SM])$} $value -> count unit]} {
    error "droute_rest.tcl: unreadable cost $value"
  }
  return [expr {$count * [set ::$unit]}]
}

# The arguments of one pass, with a rip-up mode of its own or the row's
proc pass_args {row {mode ""}} {
  lassign $row size offset maze drc marker fixed decay row_mode follow
  if {$mode eq ""} {
    set mode $row_mode
  }
  return [list $size $offset $maze [cost $drc] [cost $marker] [cost $fixed] $decay $mode $follow]
}

# A last pass before the first one not yet run leaves the incremental pass
# alone, which routes the new cells' nets
set first_pass [expr {$first_last + 1}]
if {$first_pass > 64} {
  error "droute_rest.tcl: no pass left after pass $first_last"
}
# The router's report of violations, named after the output database but
# for the last part's, which keeps the flow's name
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {$db_out ne "5_2_route.odb"} {
  set drc_report $::env(REPORTS_DIR)/[file rootname $db_out]_drc.rpt
}
set start [clock seconds]
log_cmd detailed_route -single_step_dr -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$additional_args -drc_report_iter_step 5
# On the first part's database the incremental pass stands for no row:
# pass 2 follows in its own rip-up mode
set rip_up_row [expr {$first_pass <= 2}]
if {$rip_up_row} {
  set incremental_name "incremental pass after pass $first_last"
  puts "droute_rest: $incremental_name"
} else {
  set incremental_name "pass $first_pass"
  puts "droute_rest: $incremental_name in incremental mode"
}
drt::step_dr {*}[pass_args [lindex $schedule 0] 3]
set violations [detailed_route_num_drvs]
set pass_end [clock seconds]
set pass_length [expr {$pass_end - $start}]
puts "droute_rest: $incremental_name left $violations violations, $pass_length s"
if {$rip_up_row} {
  set done_pass $first_last
  # A rip-up pass costs about half as much again as the incremental pass
  # (1 h 31 min against 1 h 1 min in runs newmarket_agg_signoff_11_b and
  # newmarket_agg_route_9)
  set pass_length [expr {$pass_length * 3 / 2}]
  set passes [list 2]
} else {
  set done_pass $first_pass
  set passes {}
}
# The schedule's first three rows rip up every net of a clip. On routed
# wires a router started afresh runs them in incremental mode, where a
# second such pass only routes nets that have no wires (none are left
# after the first), so the repair passes start at the fourth row at the
# earliest.
for {set pass [expr {max($first_pass + 1, 3)}]} {$pass <= $last_pass} {incr pass} {
  lappend passes $pass
}
foreach pass $passes {
  if {$pass > $last_pass || $violations == 0} {
    break
  }
  if {$stop_at ne "" && [clock seconds] + $pass_length + 600 > $stop_at} {
    drt::step_end
    set line_file "[file rootname $checkpoint].txt"
    file delete -force $line_file
    write_db $checkpoint
    set channel [open $line_file w]
    puts $channel "$checkpoint_key $done_pass $violations"
    close $channel
    puts "droute_rest: stopped before pass $pass to end by the time set; $checkpoint holds pass $done_pass with $violations violations"
    exit 3
  }
  puts "droute_rest: pass $pass"
  drt::step_dr {*}[pass_args [lindex $schedule $pass]]
  set violations [detailed_route_num_drvs]
  set pass_length [expr {[clock seconds] - $pass_end}]
  set pass_end [clock seconds]
  puts "droute_rest: pass $pass left $violations violations, [expr {$pass_end - $start}] s"
  set done_pass $pass
}
drt::step_end
# The count that the route stage's check reads, after the router's own end
puts "droute_rest: Number of violations = [detailed_route_num_drvs]"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "droute_rest.tcl: the design has unrouted nets"
}
report_design_area
write_db $::env(RESULTS_DIR)/$db_out
