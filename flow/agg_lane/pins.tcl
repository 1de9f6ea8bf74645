# agg_lane pin placement

proc lane_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "pins.tcl: no port matches $pattern"
    }
    set matched {}
    foreach port $ports {
      lappend matched [get_property $port name]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# Place PHY pins and lane clocks on the south edge, west to east in bit order
set south_pins [lane_port_names {rx_clk ref_clk phy_rst_n phy_lock phy_data*}]
set south_from [expr {0.20 * $die_width}]
set south_to [expr {0.80 * $die_width}]
puts "pins: [llength $south_pins] on the south edge, $south_from to $south_to um"
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names $south_pins -group -order

# Place core-side pins on the eastern part of the north edge
set north_pins [lane_port_names {core_clk core_rst_n rd_strobe ret_* reg_* scan_*}]
set north_from [expr {0.45 * $die_width}]
set north_to [expr {0.98 * $die_width}]
puts "pins: [llength $north_pins] on the north edge, $north_from to $north_to um"
set_io_pin_constraint -region top:$north_from-$north_to -pin_names $north_pins

# Check that every port has a place
set placed [concat $south_pins $north_pins]
foreach port [get_ports *] {
  if {[get_property $port name] ni $placed} {
    error "pins.tcl: port [get_property $port name] has no pin region"
  }
}
