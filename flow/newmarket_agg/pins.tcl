# Newmarket-AGG top pin placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set placed {}
lassign $::top_plan(die) die_x0 die_y0 die_x1 die_y1

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "pins: no port matches $pattern"
    }
    set matched {}
    foreach port $ports {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pin shapes, width by length along the layer's direction. A pin runs
# 300 nm into the die and is one track (24 nm, the layer's minimum) wide.
# Drawn 48 nm wide and 300 nm tall on M4 (a horizontal layer), each of the
# 165 east edge ports met its wire in a shape that was not a rectangle, and
# detailed routing kept 351 RECTONLY markers on M4 through every pass. On
# M5, 48 nm is twice the minimum width, which the layout deck forbids
# (M5.W.3: 236 markers at the south edge in a sign-off trial of the
# global-routed layout).
proc pin_size {layer} {
  switch $layer {
    M4 { return {0.3 0.024} }
    M5 { return {0.024 0.3} }
    default { error "pins: no pin shape for $layer" }
  }
}

proc spread {names layer side from to} {
  upvar placed placed
  upvar die_x1 die_x1
  upvar die_y1 die_y1
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2}]

  # The east edge reads north to south
  if {$side eq "east"} {
    set names [lreverse $names]
  }
  foreach name $names {
    switch $side {
      north { set location [list $position $die_y1] }
      east { set location [list $die_x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer] -force_to_die_boundary
    lappend placed $name
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge, %.1f to %.1f um" $count $side $from $to]
}

# Lane ports straight under the partition pins they feed
foreach inst [plan_insts_of agg_lane] {
  set count 0
  set lane_y [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > $lane_y + [plan_dbu 1.0]} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "pins: [$inst getName]/[[$iterm getMTerm] getName] does not go straight to one port"
    }
    set name [[lindex $bterms 0] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [pin_size M5] -force_to_die_boundary
    lappend placed $name
    incr count
  }
  puts "pins: $count lane ports under [$inst getName]"
}

# ISP stream on the north edge of the east leg, above the staging SRAMs
#
# isp_ready and isp_valid stand in the middle of the group, since isp_ready
# loads every output register within a budget of 45% of the period
lassign $::top_plan(east_leg) isp_from isp_to
set isp_names [port_names {isp_data* isp_stream_id* isp_line_flags* isp_keep* isp_error}]
set middle [expr {[llength $isp_names] / 2}]
set isp_names [linsert $isp_names $middle {*}[port_names {isp_valid isp_ready}]]
spread $isp_names M5 north $isp_from $isp_to

# Register port, bypass, core clocks and scan on the east edge, north to south
set east_groups {
  {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  {safety_valid safety_data*}
  {core_a_clk core_b_clk core_clk_sel core_rst_n}
  {scan_clk scan_mode scan_en scan_in* scan_out*}
}
set east_names {}
foreach group $east_groups {
  lappend east_names {*}[port_names $group]
}
set top [expr {$die_y1 - 2.0}]
set bottom 2.0
set step [expr {($top - $bottom) / [llength $east_names]}]
foreach group $east_groups {
  set names [port_names $group]
  set span [expr {$step * [llength $names]}]
  spread $names M4 east [expr {$top - $span}] $top
  set top [expr {$top - $span}]
}

# Every port needs a place
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed} {
    error "pins: port $name has no place"
  }
}
puts "pins: [llength $placed] ports placed"
