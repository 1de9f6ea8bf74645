# Newmarket-AGG top macro placement

source [file join [file dirname [info script]] plan.tcl]

# Hold the partitions and SRAMs where the plan put them
plan_place_macros
foreach master {agg_lane fakeram7_256x32 fakeregfile_128x64} {
  foreach inst [plan_insts_of $master] {
    $inst setPlacementStatus FIRM
  }
}
