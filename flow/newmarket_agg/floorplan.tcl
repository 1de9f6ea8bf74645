# Newmarket-AGG top floorplan hook

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] scan_top.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $::top_plan(notch) notch_x0 notch_y0 notch_x1 notch_y1
lassign $::top_plan(core_notch) keep_x0 keep_y0 keep_x1 keep_y1

# Cut every row where it enters the notch and its margin
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [plan_dbu $keep_y0] || [$box xMin] >= [plan_dbu $keep_x1]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x_start [plan_dbu $keep_x1]
  set x_end [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set sites [expr {($x_end - $x_start) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites $spacing
  }
}
puts "floorplan: cut $cut rows at the notch"

# Keep cells and wires out of the notch
odb::dbBlockage_create $block [plan_dbu $keep_x0] [plan_dbu $keep_y0] [plan_dbu $keep_x1] [plan_dbu $keep_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  odb::dbObstruction_create $block $layer [plan_dbu $notch_x0] [plan_dbu $notch_y0] \
    [plan_dbu $notch_x1] [plan_dbu $notch_y1]
}
puts "floorplan: notch ($notch_x0, $notch_y0) to ($notch_x1, $notch_y1) blocked on every layer"

# Partitions and SRAMs go in now, since the pins follow the partitions
plan_place_macros

# Swap the top's flops for scan flops
scan_swap
