# Placement checks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_place.tcl: $name is not set"
  }
  return $::env($name)
}

proc check_result {name passed detail} {
  global check_out
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts $check_out "$verdict $name $detail"
  puts "check: $verdict $name $detail"
}

set check_out [open [setting CHECK_REPORT] w]
set mode [setting CHECK_MODE]

# Load the design at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [setting CHECK_ODB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: reading [setting CHECK_SDC] for mode $mode"
read_sdc [setting CHECK_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check the constraints reach every endpoint and register
foreach {name flags} {
  unconstrained_endpoints {0 0 0 0 1 0 0}
  unclocked_registers {0 0 0 1 0 0 0}
  loops {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
} {
  set errors [sta::check_timing_cmd {*}$flags]
  set objects {}
  foreach error $errors {
    puts "check: [lindex $error 0]"
    lappend objects {*}[lrange $error 1 end]
  }
  check_result "$mode/$name" [expr {[llength $errors] == 0}] \
    "[llength $objects] found[expr {[llength $objects] ? ": [join [lrange $objects 0 9] {, }]" : ""}]"
}

# List ports without a delay, which is right only for static ports
foreach {name flags} {inputs_without_delay {1 0 0 0 0 0 0} outputs_without_delay {0 1 0 0 0 0 0}} {
  foreach error [sta::check_timing_cmd {*}$flags] {
    puts "check: $mode/$name: [lrange $error 1 end]"
  }
}

# Judge the layout once, in the first mode
if {$mode eq [lindex [setting CHECK_MODES] 0]} {
  # Check the macros
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_origin [[lindex $rows 0] getOrigin]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0 || ([$box yMin] - [lindex $row_origin 1]) % $row_height != 0} {
      lappend problems "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other ne $inst && [$inst getName] < [$other getName]} {
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
          lappend problems "$name overlaps [$other getName]"
        }
      }
    }
  }
  check_result macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

  # Check every supply pin is on a supply net
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  check_result supply_pins [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins off their net[expr {[llength $floating] ? ": [join [lrange $floating 0 9] {, }]" : ""}]"
}

close $check_out
