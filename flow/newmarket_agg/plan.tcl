# Newmarket-AGG top plan helpers

source $::env(TOP_FLOORPLAN_PLAN)

proc plan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command plan_by_name $found]
}

proc plan_by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc plan_place {inst spot} {
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation [plan_dbu $x] [plan_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "plan: %-40s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $orient]
}

proc plan_place_macros {} {
  # Partitions by the lane number in their names
  set lanes [plan_insts_of agg_lane]
  if {[llength $lanes] != 4} {
    error "plan: expected 4 agg_lane instances, found [llength $lanes]"
  }
  foreach inst $lanes {
    if {![regexp {u_lane([0-3])$} [$inst getName] -> lane]} {
      error "plan: cannot tell the lane of [$inst getName]"
    }
    plan_place $inst $::top_plan(lane$lane)
  }

  # SRAMs in name order into their planned slots
  foreach master {fakeram7_256x32 fakeregfile_128x64} {
    set slot 0
    foreach inst [plan_insts_of $master] {
      if {![info exists ::top_plan($master,$slot)]} {
        error "plan: no slot $slot for $master ([$inst getName])"
      }
      plan_place $inst $::top_plan($master,$slot)
      incr slot
    }
  }
}

# Core clock mux cells in one row at the sinks' centroid, clear of the taps
proc plan_place_clock_mux {} {
  set block [ord::get_db_block]
  lassign $::top_plan(clock_mux) mux_x mux_y
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match {u_clocking.u_core_clk_mux.*} [$inst getName]] ||
        [string match {u_clocking.u_core_test_mux.*} [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "plan: no core clock mux cells found"
  }

  # Take along the gates that drive the mux's flops
  foreach inst $cells {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {D RESETN SETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && $gate ni $cells && ![string match {*DFF*} [[$gate getMaster] getName]]} {
          lappend cells $gate
        }
      }
    }
  }

  # The row at the spot, and the fixed cells already in it
  set y [plan_dbu $mux_y]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= [plan_dbu $mux_x] && [$box xMax] > [plan_dbu $mux_x]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "plan: no row at the clock mux spot ($mux_x, $mux_y)"
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] == $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }

  set site [[$row getSite] getWidth]
  set x [plan_dbu $mux_x]
  foreach inst [lsort -command plan_by_name $cells] {
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set x $to
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {$width + 2 * $site}]
  }
  puts "plan: [llength $cells] core clock mux cells fixed from ($mux_x, $mux_y)"
}

# Move every placed cell that overlaps the notch or its margin out of it.
# Global placement counts the notch's blockage as density only, and its
# timing-driven buffering drops buffers at pin positions, so one placement
# buffer (BUFx5) stood 2.3 um inside the notch's edge in the global
# placement. Each cell goes to the nearer side, east of the notch or below
# it, so that no stage's database holds a cell there.
proc plan_clear_notch {} {
  lassign $::top_plan(core_notch) keep_x0 keep_y0 keep_x1 keep_y1
  set x0 [plan_dbu $keep_x0]
  set y0 [plan_dbu $keep_y0]
  set x1 [plan_dbu $keep_x1]
  set y1 [plan_dbu $keep_y1]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lassign [$inst getLocation] x y
    set east [expr {$x1 - [$box xMin]}]
    set down [expr {[$box yMax] - $y0}]
    if {$east <= $down} {
      $inst setLocation [expr {$x + $east}] $y
    } else {
      $inst setLocation $x [expr {$y - $down}]
    }
    incr moved
    puts "plan: moved [$inst getName] out of the notch"
  }
  puts "plan: $moved cells moved out of the notch"
}
