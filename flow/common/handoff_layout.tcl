# Hand-off netlists, abstract and parasitics

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_layout.tcl: $name is not set"
  }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set out [setting HANDOFF_OUT]
read_db [setting HANDOFF_ODB]
file mkdir $out

# Write both netlists
puts "handoff: $level: netlists to $out/$level.v and $out/$level.pg.v"
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v

# Write the abstract
puts "handoff: $level: abstract to $out/$level.lef"
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Extract where sign-off did not
if {[info exists ::env(HANDOFF_EXTRACT)] && $::env(HANDOFF_EXTRACT) ne ""} {
  puts "handoff: $level: extracting parasitics with [setting HANDOFF_RCX_RULES]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting HANDOFF_RCX_RULES]
  write_spef $::env(HANDOFF_EXTRACT)
  puts "handoff: $level: parasitics to $::env(HANDOFF_EXTRACT)"
}
