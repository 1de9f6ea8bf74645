# Port registers of the top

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

# A clock branch of its own for the port registers, built like a gated
# branch so that it tracks the gated registers at both corners.
#
# The budgets of the ISP and bypass ports count from the register nearest
# the mean arrival at every corner, and with 6,906 of the 8,475 core
# registers behind clock gates that register is a gated one (on the global
# route of a trial: u_counters.g_lane[1].g_stream[3].words_count[11]). On
# the free tree the port registers, aligned at the slow corner, clocked 45
# ps before it at the slow corner and 57 ps after it at the fast one, since
# the free tree's large buffers drive long wires, whose delay changes less
# between the corners than the gated branches' small cells: setup of the
# ISP data registers missed by 14 ps at SS and hold behind isp_ready by 13
# ps at FF. Here each group of port registers takes its clock from the
# input of the clock gate nearest to it, through a buffer in the gate's
# place and leaf buffers as the gated branches have, and delay buffers
# ahead of that buffer bring the group to the mean at the slow corner. The
# leaves take the gated leaves' buffer and about their number of registers,
# since with BUFx8 leaves of 16 against gated BUFx12 leaves of 10 the hold
# behind isp_ready fell to -12 ps at the fast corner on a trial's global
# route.
proc port_clocks::branch {clock corner max_sinks tolerance rounds} {
  variable delay_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_master [$db findMaster BUFx8_ASAP7_75t_R]
  set leaf_master [$db findMaster $gated_clocks::leaf_master]
  # Registers on the free tree only: a gated register keeps its gate
  set sinks {}
  foreach name [port_clocks::register_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm ne "NULL" && [port_clocks::free $iterm]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "port_clocks: no port register on the free tree"
  }

  # Groups of at most 4 * max_sinks registers, each with up to four leaves
  set groups [port_clocks::clusters $sinks [expr {4 * $max_sinks}]]
  set gates [gated_clocks::gates]
  set roots {}
  set index 0
  foreach group $groups {
    # The gate nearest the group's centre, and the net at its clock input
    lassign [port_clocks::centre $group] cx cy
    set best ""
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $gate]
      }
    }
    set tap [[[lindex $best 1] findITerm CLK] getNet]

    # Root buffer at the group's centre, and leaves below it
    set root [odb::dbInst_create $block $root_master "clkport_root_$index"]
    $root setLocation $cx $cy
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block "clkport_root_${index}_net"]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $tap
    [$root findITerm Y] connect $root_net
    set leaf_index 0
    foreach leaf_group [port_clocks::leaf_groups $group $max_sinks 25] {
      lassign [port_clocks::centre $leaf_group] lx ly
      set leaf [odb::dbInst_create $block $leaf_master "clkport_leaf_${index}_$leaf_index"]
      $leaf setLocation $lx $ly
      $leaf setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clkport_leaf_${index}_${leaf_index}_net"]
      $net setSigType CLOCK
      [$leaf findITerm A] connect $root_net
      [$leaf findITerm Y] connect $net
      foreach iterm $leaf_group {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        port_clocks::drop_empty_leaf $old
      }
      incr leaf_index
    }
    puts "port_clocks: branch $index, [llength $group] port registers on $leaf_index leaves, from the clock input of [[lindex $best 1] getName]"
    lappend roots [list $root $group]
    incr index
  }
  detailed_placement

  # Delay each branch's root until its registers reach the mean
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict exists $means $corner]} {
      error "port_clocks: no mean arrival of $clock at the $corner corner"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set added 0
    set report {}
    foreach item $roots {
      lassign $item root group
      set sum 0.0
      foreach iterm $group {
        set times [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise]
        set sum [expr {$sum + [dict get $times $clock $corner] * 1e12}]
      }
      set gap [expr {$mean - $sum / [llength $group]}]
      lappend report [format %.1f $gap]
      if {$gap <= $tolerance} {
        continue
      }
      set count [expr {max(1, int($gap / 30))}]
      for {set i 0} {$i < $count} {incr i} {
        set input [get_pins [[$root findITerm A] getName]]
        set buffer "clkport_delay_${round}_${i}_[$root getName]"
        insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $input] -load_pins $input \
          {*}[gated_clocks::beside $root] -buffer_name $buffer -net_name ${buffer}_net
        [$block findNet [get_full_name [get_nets -of_objects $input]]] setSigType CLOCK
      }
      incr added
    }
    puts [format "port_clocks: round %d, mean %.1f ps at the %s corner, branches early by %s ps, %d delayed" \
      $round $mean $corner [join $report ", "] $added]
    if {$added == 0} {
      break
    }
  }
  detailed_placement
}

# Leaf groups of at most max_sinks registers, and a leaf of its own for
# each register more than reach (um) from its group's centre. A port
# register placed beside its pin at the east edge went into a leaf with
# two registers 170 um away, and its clock pin's edge read 109 ps at the
# slow corner on a trial's global route.
proc port_clocks::leaf_groups {group max_sinks reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach leaf_group [port_clocks::clusters $group $max_sinks] {
    lassign [port_clocks::centre $leaf_group] cx cy
    set near {}
    foreach iterm $leaf_group {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) > $reach * $dbu} {
        lappend found [list $iterm]
      } else {
        lappend near $iterm
      }
    }
    if {[llength $near] > 0} {
      lappend found $near
    }
  }
  return $found
}

proc port_clocks::centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split clock pins into groups of at most size, by k-means on position
proc port_clocks::clusters {iterms size} {
  set count [llength $iterms]
  set k [expr {($count + $size - 1) / $size}]
  if {$k <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [[$iterm getInst] getLocation]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    lappend centres [lindex $sorted [expr {($c * $count + $count / 2) / $k}]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set members [lrepeat $k {}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x y
      set best ""
      for {set c 0} {$c < $k} {incr c} {
        if {[llength [lindex $members $c]] >= $size} {
          continue
        }
        lassign [lindex $centres $c] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $c]
        }
      }
      set c [lindex $best 1]
      lset members $c [concat [lindex $members $c] $i]
    }
    set next {}
    for {set c 0} {$c < $k} {incr c} {
      set m [lindex $members $c]
      if {[llength $m] == 0} {
        lappend next [lindex $centres $c]
        continue
      }
      set sx 0
      set sy 0
      foreach i $m {
        incr sx [lindex $points $i 0]
        incr sy [lindex $points $i 1]
      }
      lappend next [list [expr {$sx / [llength $m]}] [expr {$sy / [llength $m]}]]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  set groups {}
  foreach m $members {
    if {[llength $m] > 0} {
      lappend groups [lmap i $m {lindex $iterms $i}]
    }
  }
  return $groups
}

# Remove a leaf buffer that drives nothing any more
proc port_clocks::drop_empty_leaf {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    port_clocks::drop_empty_leaf $input
  }
}

# Whether a clock pin is reached from the core test mux through buffers alone
proc port_clocks::free {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "u_clocking.u_core_test_mux.u_mux"} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
