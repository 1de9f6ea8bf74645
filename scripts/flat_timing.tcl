# Flat setup and hold timing across both levels

source [file join [file dirname [info script]] flat_link.tcl]

set path_count $::env(FLAT_PATH_COUNT)

proc clock_names {path_end} {
  set names {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    lappend names [expr {$clock eq "" ? "-" : [get_name $clock]}]
  }
  return $names
}

# Describe a path: check, slack, clocks, start and end
proc describe {check path_end} {
  return [list $check [format %.1f [get_property $path_end slack]] {*}[clock_names $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Worst slack, total negative slack and failing endpoints
set start [clock milliseconds]
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![regexp "tns $side (\\S+)" $text -> total]} {
    error "cannot read the $check summary: $text"
  }
  set ends [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]
  flat::result summary $check $worst $total [llength $ends]

  # Count failing endpoints by launching and capturing clock
  set pairs {}
  foreach path_end $ends {
    set key [clock_names $path_end]
    set slack [get_property $path_end slack]
    if {[dict exists $pairs $key]} {
      lassign [dict get $pairs $key] count least
      dict set pairs $key [list [incr count] [expr {min($least, $slack)}]]
    } else {
      dict set pairs $key [list 1 $slack]
    }
  }
  dict for {key figures} $pairs {
    flat::result pair $check {*}$key [lindex $figures 0] [format %.1f [lindex $figures 1]]
  }
}
flat::say "timed the design in [flat::elapsed $start]"

# Worst path of each check anywhere
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] > 0} {
    flat::result worst {*}[describe $check [lindex $ends 0]]
  }
}

# Worst paths from the PHY data and lock, whose budget counts from the lane registers
#
# In shift the lane registers run on scan_clk, and hold from the PHY pins is
# dropped there, so a missing hold path is listed, not failed.
foreach {kind pattern} {data phy*_data* lock phy*_lock} {
  set phy_inputs [get_ports -quiet $pattern]
  if {[llength $phy_inputs] == 0} {
    error "no PHY $kind port found"
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from $phy_inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      flat::result phy $kind $check none
    } else {
      flat::result phy $kind {*}[describe $check [lindex $ends 0]]
    }
  }
}

# Worst paths through the pins of each partition. Path ends live only until
# the next search, so only their figures are kept.
set start [clock milliseconds]
set worst_crossing {}
foreach lane $flat::lanes {
  set pins [get_pins $lane/*]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      flat::result crossing $lane $check none
      continue
    }
    foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
      flat::result crossing $lane {*}[describe $check $path_end]
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![dict exists $worst_crossing $check] || $slack < [lindex [dict get $worst_crossing $check] 0]} {
      dict set worst_crossing $check [list $slack $lane]
    }
  }
}
flat::say "traced the partition crossings in [flat::elapsed $start]"

# Full report of the worst crossing path of each check
dict for {check worst} $worst_crossing {
  set side [dict get {setup max hold min} $check]
  set lane [lindex $worst 1]
  puts "Worst $check path across a partition boundary (through $lane):"
  set ends [find_timing_paths -through [get_pins $lane/*] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  sta::report_path_end [lindex $ends 0]
}

flat::result done
