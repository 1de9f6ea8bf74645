# Port registers of the top

# The ISP and bypass ports' budgets count from the core registers' mean
# clock arrival, and the tree leaves some of their registers up to 50 ps
# before it. Buffers on their leaves bring them to the mean.
namespace eval port_clocks {
  variable delay_master BUFx4_ASAP7_75t_R
}

# Clock pins of the core registers that the ISP and bypass ports reach
proc port_clocks::register_pins {} {
  set inputs [get_ports isp_ready]
  set outputs [get_ports {isp_valid isp_data* isp_stream_id* isp_line_flags* isp_keep* isp_error safety_valid safety_data*}]
  set pins {}
  foreach search [list [list -from $inputs] [list -to $outputs]] {
    # Read each search's paths before the next one frees them
    foreach path_end [find_timing_paths {*}$search -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[get_property $point is_port]} {
          continue
        }
        set pin [get_pins -quiet [get_full_name [get_cells -of_objects $point]]/CLK]
        if {[llength $pin] == 1 && [lsearch -exact $pins [get_full_name $pin]] < 0} {
          lappend pins [get_full_name $pin]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "port_clocks: no register on the ISP and bypass ports"
  }
  return $pins
}

# Delay early port registers, one buffer a leaf and round, until each is
# within the tolerance of the mean
proc port_clocks::align {clock corner tolerance rounds} {
  variable delay_master
  set block [ord::get_db_block]
  set pins [port_clocks::register_pins]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name latencies means
    if {[dict size $means] == 1} {
      set corner [lindex [dict keys $means] 0]
    }
    if {![dict exists $means $corner]} {
      error "port_clocks: no mean arrival of $clock at the $corner corner"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set early {}
    set worst 0.0
    foreach name $pins {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      if {![dict exists $times $clock $corner]} {
        error "port_clocks: $clock does not reach $name"
      }
      set gap [expr {$mean - [dict get $times $clock $corner] * 1e12}]
      set worst [expr {max($worst, $gap)}]
      if {$gap > $tolerance} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] [get_pins $name]
      }
    }
    puts [format "port_clocks: round %d, mean %.1f ps, earliest of %d port registers %.1f ps before it, %d leaves to delay" \
      $round $mean [llength $pins] $worst [dict size $early]]
    if {[dict size $early] == 0} {
      return
    }
    dict for {leaf loads} $early {
      set name "clkport_delay_${round}_[regsub -all {[^A-Za-z0-9_]} $leaf _]"
      insert_buffer -buffer_cell $delay_master -net [get_nets $leaf] -load_pins $loads \
        -buffer_name $name -net_name ${name}_net
      [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]] setSigType CLOCK
    }
  }
}
