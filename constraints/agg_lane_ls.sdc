# Lane partition, LS mode

set mode ls
source [file join [file dirname [info script]] agg_lane.tcl]
