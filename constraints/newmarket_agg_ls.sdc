# Newmarket-AGG top, LS mode

set mode ls
source [file join [file dirname [info script]] newmarket_agg.tcl]
