# Newmarket-AGG top, scan shift mode

set mode shift
source [file join [file dirname [info script]] newmarket_agg.tcl]
