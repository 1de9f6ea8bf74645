# Newmarket-AGG top, HS mode

set mode hs
source [file join [file dirname [info script]] newmarket_agg.tcl]
