# Lane partition, HS mode

set mode hs
source [file join [file dirname [info script]] agg_lane.tcl]
