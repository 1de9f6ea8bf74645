# Clock tree insertion, skew and slew, flat

source [file join [file dirname [info script]] flat_link.tcl]

set mode $::env(FLAT_MODE)
set core_clock [dict get {hs core_a ls core_b} $mode]

# Late or early arrival of a clock's rising edge at a pin, in ps, as
# propagated through the tree; empty if the clock does not reach it as a clock
proc clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    if {$kind ne "prop"} {
      error "[get_full_name $pin]: $clock is ideal, not propagated"
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Walk the clock network down from a root pin and return its sinks (flop,
# latch and SRAM clock pins). Buffers, inverters, gates and muxes are walked
# through while the clock still arrives as a clock. The largest fanout of any
# driver in the network is kept in ::largest_fanout.
proc clock_sinks {root clock} {
  set ::largest_fanout {0 none}
  set sinks {}
  set queue [list $root]
  array set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set vertex [lindex [$pin vertices] 0]
    set register 0
    set loads 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        set register 1
      } elseif {$role eq "wire"} {
        incr loads
        lappend queue [$edge to_pin]
      } elseif {$role eq "combinational"} {
        set next [$edge to_pin]
        if {[clock_arrival $next $clock max] ne ""} {
          lappend queue $next
        }
      }
    }
    $edges finish
    if {$loads > [lindex $::largest_fanout 0]} {
      set ::largest_fanout [list $loads $name]
    }

    # A pin with no way onward is a sink if it is a register's or a macro's
    # clock input; a data input that the clock reaches is left out
    set cell [get_cells -of_objects $pin]
    set is_macro [expr {![string match *_ASAP7_75t_* [get_property $cell ref_name]]}]
    if {[get_property $pin direction] eq "input" && ($register || ($is_macro && [sta::is_clock $pin]))} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Find a glitch-free mux's output pin: the output of the one cell in it that
# both sources reach as clocks
proc mux_output {prefix sources} {
  set outputs {}
  foreach cell [get_cells $prefix.*] {
    set reached {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach source $sources {
        if {[clock_arrival $pin $source max] ne ""} {
          lappend reached $source
        }
      }
    }
    if {[llength [lsort -unique $reached]] == [llength $sources]} {
      lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $outputs] != 1} {
    error "found [llength $outputs] outputs of cells in $prefix that both [join $sources { and }] reach, one expected"
  }
  return [lindex $outputs 0]
}

# Report insertion and skew of a clock from a reference arrival to every sink
proc measure {label clock reference sinks} {
  set worst {}
  set best {}
  set slowest ""
  set fastest ""
  set unclocked 0
  set macros 0
  foreach sink $sinks {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $sink] ref_name]]} {
      incr macros
    }
    set arrival [clock_arrival $sink $clock max]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set insertion [expr {$arrival - $reference}]
    if {$worst eq "" || $insertion > $worst} {
      set worst $insertion
      set slowest [get_full_name $sink]
    }
    if {$best eq "" || $insertion < $best} {
      set best $insertion
      set fastest [get_full_name $sink]
    }
  }
  if {$worst eq ""} {
    error "$label: $clock reaches none of [llength $sinks] sinks"
  }
  set skew [expr {$worst - $best}]
  flat::result tree $label $clock [llength $sinks] $macros $unclocked [format %.1f $worst] [format %.1f $skew] $slowest $fastest
}

# Core tree from the glitch-free mux output
report_worst_slack -max
set core_root [mux_output u_clocking.u_core_clk_mux {core_a core_b}]
flat::say "core root [get_full_name $core_root]"
set core_reference [clock_arrival $core_root $core_clock max]
if {$core_reference eq ""} {
  error "$core_clock does not reach [get_full_name $core_root]"
}
set core_sinks [clock_sinks $core_root $core_clock]
flat::result fanout core {*}$::largest_fanout
measure core $core_clock $core_reference $core_sinks
set core_by_level {}
foreach sink $core_sinks {
  set owner [lindex [split [get_full_name $sink] /] 0]
  dict incr core_by_level [expr {$owner in $flat::lanes ? $owner : "top"}]
}
flat::say "core sinks by level: $core_by_level"

# Lane trees from each partition's clock pins, for both mux inputs
set lane_sinks {}
foreach lane $flat::lanes {
  set lane_number [string index $lane end]
  set root [mux_output $lane/u_clocking.u_lane_clk_mux [list rx_clk$lane_number ref_clk$lane_number]]
  foreach source {rx_clk ref_clk} {
    set clock $source$lane_number
    set driver [get_fanin -to [get_pins $lane/$source] -flat -pin_levels 1]
    if {[llength $driver] != 1} {
      error "$lane/$source has [llength $driver] drivers"
    }
    set reference [clock_arrival [lindex $driver 0] $clock max]
    if {$reference eq ""} {
      error "$clock does not reach [get_full_name $driver] ahead of $lane/$source"
    }
    set sinks [clock_sinks $root $clock]
    flat::result fanout $lane.$source {*}$::largest_fanout
    measure $lane.$source $clock $reference $sinks
    foreach sink $sinks {
      lappend lane_sinks [list $sink $clock]
    }
  }
}

# Clock-pin slew at every sink, against the SDC's clock-path limits
set sink_clocks [lmap sink $core_sinks {list $sink $core_clock}]
lappend sink_clocks {*}$lane_sinks
proc slowest_edge {sink_clocks clocks} {
  set slowest 0
  set slowest_pin ""
  foreach item $sink_clocks {
    lassign $item pin clock
    if {$clocks ne "all" && $clock ni $clocks} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  return [list [format %.1f $slowest] $slowest_pin]
}
flat::result slew {*}[slowest_edge $sink_clocks all]

if {[llength $flat::clock_slew_limits] == 0} {
  flat::result slew_limit none
}
foreach limit_args $flat::clock_slew_limits {
  set limit ""
  set limited {}
  foreach arg $limit_args {
    if {[string is double -strict $arg]} {
      set limit $arg
    } elseif {![string match -* $arg]} {
      foreach item $arg {
        if {![string match *_p_Clock $item]} {
          set item [get_clocks -quiet $item]
        }
        foreach clock $item {
          lappend limited [get_name $clock]
        }
      }
    }
  }
  if {$limit eq "" || [llength $limited] == 0} {
    error "cannot read set_max_transition $limit_args"
  }
  flat::result slew_limit [join $limited ,] $limit {*}[slowest_edge $sink_clocks $limited]
}

flat::result done
