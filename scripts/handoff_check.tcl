# Hand-off views read back

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_check.tcl: $name is not set"
  }
  return $::env($name)
}

set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set dir [setting CHECK_DIR]/$level
set view ${level}_${mode}_$corner
set report_file [setting CHECK_REPORT]
set failures 0

proc fail {text} {
  incr ::failures
  puts "check-handoff: FAIL $::view: $text"
}

proc say {text} {
  puts "check-handoff: $::view: $text"
}

# Expand a bus into bits
proc bits {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set found {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# Compare two named sets
proc compare {what left left_name right right_name} {
  foreach name [lsort [dict keys $left]] {
    if {![dict exists $right $name]} {
      fail "$what: $name is in the $left_name but not in the $right_name"
    } elseif {[dict get $left $name] ne [dict get $right $name]} {
      fail "$what: $name is [dict get $left $name] in the $left_name but [dict get $right $name] in the $right_name"
    }
  }
  foreach name [lsort [dict keys $right]] {
    if {![dict exists $left $name]} {
      fail "$what: $name is in the $right_name but not in the $left_name"
    }
  }
}

# Read cells, abstract and netlist
foreach lef [concat [setting CHECK_LEFS] $dir/$level.lef] {
  read_lef $lef
}
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
read_verilog $dir/$level.v
link_design $level
set block [ord::get_db_block]

# Read the netlists' ports
set netlist {}
foreach bterm [$block getBTerms] {
  dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}
set declared {}
set file [open $dir/$level.pg.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;\s*$} $line -> direction msb lsb name]} {
    foreach bit [expr {$msb eq "" ? [list $name] : [bits $name $msb $lsb]}] {
      dict set declared $bit $direction
    }
  }
}
close $file
if {![dict size $netlist] || ![dict size $declared]} {
  fail "no ports read from $level.v or $level.pg.v"
}
set supplies [dict filter $declared script {name direction} { expr {![dict exists $netlist $name]} }]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "1"}]
if {$layout} {
  compare "netlists" $netlist "$level.v" [dict filter $declared script {name direction} { dict exists $netlist $name }] "$level.pg.v"
}

# Read the abstract's pins
set master [[ord::get_db] findMaster $level]
set lef_signals {}
set lef_supplies {}
if {$master eq "NULL"} {
  fail "$level.lef has no macro $level"
} else {
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    switch [$mterm getSigType] {
      POWER { dict set lef_supplies [$mterm getName] "$direction power" }
      GROUND { dict set lef_supplies [$mterm getName] "$direction ground" }
      default { dict set lef_signals [$mterm getName] $direction }
    }
  }
}
if {$layout} {
  compare "LEF signal pins" $lef_signals "$level.lef" $netlist "$level.v"
  compare "LEF supply pins" [dict map {name kind} $lef_supplies { lindex $kind 0 }] "$level.lef" $supplies "$level.pg.v"
  say "[dict size $netlist] signal ports and [dict size $supplies] supply ports in the netlists,\
    [dict size $lef_signals] and [dict size $lef_supplies] in $level.lef"
}

# Read the timing model's pins
read_liberty $dir/$view.lib
set library [sta::find_liberty $view]
set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
if {$cell eq "NULL"} {
  fail "$view.lib has no library $view with a cell $level"
  exit 1
}
set lib_signals {}
set lib_supplies {}
set lib_clocks {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set members [list $port]
  if {[$port is_bus]} {
    set members {}
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      lappend members [$iterator next]
    }
    $iterator finish
  }
  foreach member $members {
    set name [$member bus_name]
    set direction [sta::liberty_port_direction $member]
    if {[$member is_pwr_gnd]} {
      dict set lib_supplies $name $direction
    } else {
      dict set lib_signals $name [string map {bidirect inout} $direction]
    }
    if {[get_property $member is_clock]} {
      dict set lib_clocks $name 1
    }
  }
}
$ports finish
compare "Liberty pins" $lib_signals "$view.lib" $netlist "$level.v"
compare "Liberty supply pins" $lib_supplies "$view.lib" [dict map {name kind} $lef_supplies { lindex $kind 1 }] "$level.lef"

# Collect arcs by pin
set arcs {}
set unclocked {}
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] bus_name]
  set role [$arc_set role]
  if {[$arc_set from] eq "NULL"} {
    dict lappend arcs $to "$role"
    continue
  }
  set from [[$arc_set from] bus_name]
  if {$role in {combinational}} {
    dict lappend arcs $to "$role from $from"
    dict lappend arcs $from "$role to $to"
  } else {
    dict lappend arcs $to "$role $from"
    if {![dict exists $lib_clocks $from]} {
      dict lappend unclocked $from $to
    }
  }
}
dict for {from pins} $unclocked {
  set pins [lsort -unique -dictionary $pins]
  fail "Liberty arcs: [llength $pins] pins have arcs related to $from, which is no clock pin, as [join [lrange $pins 0 2] {, }]"
}

# Read the constraints' clocks
#
# A clock generated inside the block has no pin of its own in the model;
# its arcs count on its master's port, which the constraints name.
read_sdc $dir/$view.sdc
set sdc_clocks {}
set inner {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} {
      dict set sdc_clocks [get_full_name $pin] 1
    } else {
      lappend inner "[get_name $clock] on [get_full_name $pin]"
    }
  }
}
compare "clock pins" $lib_clocks "$view.lib" $sdc_clocks "$view.sdc"
if {[llength $inner]} {
  say "clocks generated inside: [join $inner {, }]"
}

# Map budget clocks to ports
set masters {}
set port_clocks {}
set file [open $dir/$view.sdc]
while {[gets $file line] >= 0} {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set masters $clock $port
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> clock master]} {
    dict set masters $clock [expr {[dict exists $masters $master] ? [dict get $masters $master] : $master}]
  } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict lappend port_clocks $port $clock
  }
}
close $file
if {![dict size $masters]} {
  fail "no clock read from $view.sdc"
}

# Report arcs by pin
set report [open $report_file w]
puts $report "# $view: pin, direction, arcs (role and related pin)"
set bare 0
set short 0
set grouped {}
set unexplained {}
foreach name [lsort -dictionary [dict keys $lib_signals]] {
  set direction [dict get $lib_signals $name]
  set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
  set text [join $found {; }]
  set pin [sta::get_port_pin_error pin [get_ports $name]]
  set net [[$block findBTerm $name] getNet]
  if {[dict exists $lib_clocks $name]} {
    set text "clock[expr {$text eq "" ? "" : "; $text"}]"
  } elseif {$text eq ""} {
    incr bare
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set text "none: held at [sta::pin_sim_logic_value $pin] in $mode"
    } elseif {$direction eq "input" && [llength [$net getITerms]] == 0} {
      set text "none: reaches no cell inside"
    } else {
      set text "none: NOT EXPLAINED"
      lappend unexplained $name
    }
  }

  # Name the clocks of the pin's budget that no arc of it relates to. An arc
  # relates to the clock of the register at the other end, which need not
  # be the budget's: in HS the scan ports' budgets are on scan_clk.
  if {[dict exists $port_clocks $name] && ![string match "none: *" $text]} {
    foreach clock [lsort -unique [dict get $port_clocks $name]] {
      set source [dict get $masters $clock]
      if {![regexp "(^|; )\[^;\]* ${source}(;|\$)" $text]} {
        incr short
        append text " | budget on $clock, no arc on $source"
      }
    }
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict lappend grouped [list $base $direction $text] $bit
}

# Group bus bits alike
dict for {key bits} $grouped {
  lassign $key base direction text
  set runs {}
  if {[lindex $bits 0] ne ""} {
    set bits [lsort -integer -decreasing $bits]
    set high [lindex $bits 0]
    set low $high
    foreach bit [concat [lrange $bits 1 end] x] {
      if {$bit ne "x" && $bit == $low - 1} {
        set low $bit
        continue
      }
      lappend runs [expr {$high == $low ? $high : "$high:$low"}]
      set high $bit
      set low $bit
    }
    set base "$base\[[join $runs ,]\]"
  }
  puts $report "$base $direction $text"
}
close $report
if {[llength $unexplained]} {
  say "WARN [llength $unexplained] pins have no arc and are neither held nor unconnected, as [join [lrange $unexplained 0 2] {, }]"
}
say "[dict size $lib_signals] pins, [dict size $lib_clocks] clocks, $bare pins without an arc, $short budgets on a clock without an arc; see $report_file"
if {$failures} {
  say "FAIL $failures mismatches"
  exit 1
}
say "PASS"
