# Power grid check

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_grid.tcl: $name is not set"
  }
  return $::env($name)
}

set out [open [setting CHECK_REPORT] w]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [setting CHECK_GRID_ODB]
source $::env(PLATFORM_DIR)/setRC.tcl

# Drop cells that are not legalized yet, since they can't reach a rail
if {[info exists ::env(CHECK_FIXED_ONLY)] && $::env(CHECK_FIXED_ONLY)} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "check: judging fixed cells only, $dropped cells left out"
}

# Check each supply net reaches every instance and macro pin
foreach net {VDD VSS} {
  set error_file [file rootname [setting CHECK_REPORT]]_$net.txt
  set failed [catch {check_power_grid -net $net -error_file $error_file} message]
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set detail [expr {$failed ? $message : "connected"}]
  puts $out "$verdict grid_$net $detail"
  puts "check: $verdict grid_$net $detail"
}
close $out
