# Hand-off constraints as sign-off reads them

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc.tcl: $name is not set"
  }
  return $::env($name)
}

# Load one corner and parasitics
#
# Sign-off reads the parasitics before the constraints, so that each port
# budget picks its reference register on the extracted clock tree.
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_db [setting HANDOFF_ODB]
read_spef [setting HANDOFF_SPEF]

# Read the constraints, tree built
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [setting HANDOFF_SIGNOFF_CORNER] SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
cd [setting HANDOFF_ROOT]
foreach sdc [setting HANDOFF_SDC] {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the constraints in ps
set sdc_file [setting HANDOFF_SDC_OUT]
file mkdir [file dirname $sdc_file]
write_sdc -no_timestamp $sdc_file
puts "handoff: $level $mode $corner: constraints to $sdc_file"

# Write an ns copy to compare
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 [setting HANDOFF_SDC_COMPARE]
