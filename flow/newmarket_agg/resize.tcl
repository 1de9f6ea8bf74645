# Newmarket-AGG top hook after the placement resizer

# Move each port buffer beside its pin. The placer leaves them by their
# loads, up to 100 um from the pin, and the port's weak outside driver then
# takes over 100 ps on that wire.
#
# PHY ports stand under their partitions and reach them in a few microns, so
# a buffer whose spot falls inside a macro stays where the placer put it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if {$net eq "NULL" || [llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inside 0
    foreach box $macros {
      if {$x >= [$box xMin] - [$master getWidth] && $x <= [$box xMax] && $y >= [$box yMin] - [$master getHeight] && $y <= [$box yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "resize: moved $moved port buffers beside their pins"

# Repair setup here, since the stock flow repairs timing only after the tree
estimate_parasitics -placement
repair_timing_helper -setup
