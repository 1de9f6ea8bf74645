# Lane partition, scan shift mode

set mode shift
source [file join [file dirname [info script]] agg_lane.tcl]
