# Hand-off timing model

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_timing.tcl: $name is not set"
  }
  return $::env($name)
}

proc elapsed {start} {
  format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Load one corner
#
# Each view is written in a session with one corner, because with several
# loaded every view takes the slow clock-to-output.
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set say "handoff: $level $mode $corner:"
set start [clock milliseconds]
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_db [setting HANDOFF_ODB]
puts "$say libraries and database read in [elapsed $start]"

# Ignore the port drivers
#
# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' too. The partition's constraints leave them out when
# ::timing_view is set; the top's set them always, so the command is
# replaced here by one that only counts its calls.
set ::timing_view 1
set drivers_ignored 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers_ignored
}

# Read the constraints
#
# With HANDOFF_TREE_BUILT 0 the partition's constraints are read as before
# the tree, where the lane tree carries rx_clk and ref_clk themselves.
# write_timing_model puts each arc on its clock's own source pins, and the
# built tree's lane clocks are generated on the lane mux output inside the
# block, so their arcs would be left out.
set ::clock_tree_built [setting HANDOFF_TREE_BUILT]

# Name the corner, whose lane clock insertion the top's PHY budget takes
set ::timing_corner $corner
set start [clock milliseconds]
cd [setting HANDOFF_ROOT]
foreach sdc [setting HANDOFF_SDC] {
  source $sdc
}
puts "$say read [setting HANDOFF_SDC] with clock_tree_built $::clock_tree_built in [elapsed $start],\
  $drivers_ignored set_driving_cell calls ignored"
puts "$say clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Read the corner's parasitics
set start [clock milliseconds]
read_spef [setting HANDOFF_SPEF]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "$say [setting HANDOFF_SPEF] read in [elapsed $start]"

# Check parasitic coverage
#
# The report also lists drivers of nets without a wire or without a load
# (unread ports, dummy clock loads, tie cells), which count for nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set listed 0
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} {
    continue
  }
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} {
    set pin [$block findBTerm $name]
  }
  if {$pin eq "NULL"} {
    error "handoff_timing.tcl: cannot read the annotation report line '$name'"
  }
  incr listed
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "handoff_timing.tcl: [llength $missing] routed nets without parasitics, as [lrange $missing 0 4]"
}
puts "$say every routed net annotated; $listed drivers of nets without a wire or a load are not"

# Write the timing model
set lib_file [setting HANDOFF_LIB]
set start [clock milliseconds]
file mkdir [file dirname $lib_file]
write_timing_model -library_name ${level}_${mode}_$corner $lib_file
puts "$say $lib_file written in [elapsed $start]"

# Rewrite the supply pins
#
# write_timing_model writes each supply port as a signal input with no
# load, which a reader takes for a data pin. Rewrite them as pg_pin groups
# on the library's voltage, as the cell libraries have them.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set file [open $lib_file]
set text [read $file]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text line voltage]} {
  error "handoff_timing.tcl: no nom_voltage in $lib_file"
}
set voltages ""
dict for {name type} $supplies {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set pin [format "pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : \"%s\";\n    \}" $name $type $name]
  if {[regsub $pattern $text $pin text] != 1} {
    error "handoff_timing.tcl: supply port $name is not a plain input in $lib_file"
  }
  append voltages "\n  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);"
}
set text [string map [list $line "$line$voltages"] $text]
set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "$say supply pins [dict keys $supplies] as pg_pin at $voltage V"
