# Gated clock branches of the top

# The tree builder gives each clock gate its own tree of three buffer levels
# over its 64 registers, which clocks the gate about 185 ps before them and
# takes that much from its enable path. The gates here drive their
# registers directly, and buffers ahead of each gate then line its
# registers up with the free ones.
namespace eval gated_clocks {
  variable gate_master ICGx5_ASAP7_75t_R
  variable delay_master BUFx4_ASAP7_75t_R
  variable leaf_master BUFx12_ASAP7_75t_R
}

# insert_buffer's option to place a cell beside an instance. Left to
# itself it puts the cell at the net's driver, where a delay buffer drives
# the whole wire to the load.
proc gated_clocks::beside {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
}

proc gated_clocks::gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # The clock muxes' own gates stay where the floorplan fixed them
    if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "gated_clocks: no clock gate found"
  }
  return $found
}

# Keep only the leaf buffers below each gate and drive them from the gate
proc gated_clocks::flatten {} {
  variable gate_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  set removed 0
  set kept 0
  foreach gate [gated_clocks::gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set buffers {}
    set loads {}
    foreach net [sram_clocks::tree_nets $gated_net] {
      set leaf 0
      set net_buffers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[regexp {^(INV|CKINV)} $cell] && [$output getNet] ne "NULL"} {
          error "gated_clocks: inverter $cell below [$gate getName]"
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
          # Remove the tree builder's dummy loads
          lappend buffers $inst
        } elseif {[regexp {^(BUF|HB)} $cell]} {
          lappend net_buffers $inst
        } else {
          set leaf 1
        }
      }

      # A net with registers keeps its driver, which the gate then drives
      if {$leaf} {
        set driver [$net getFirstOutput]
        if {$net ne $gated_net} {
          lappend loads [[$driver getInst] findITerm A]
        }
      }
      lappend buffers {*}$net_buffers
    }

    # Drive the leaf buffers from the gate and remove the levels between
    set keep {}
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated_net
      lappend keep [$iterm getInst]
    }
    foreach buffer $buffers {
      if {$buffer in $keep} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && $net ne $gated_net} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $gated_net
        }
        odb::dbNet_destroy $net
      }
      incr removed
    }
    incr kept [llength $keep]

    # Upsize the gate and centre it on its leaf buffers
    $gate swapMaster $master
    if {[llength $keep] > 0} {
      set sum_x 0
      set sum_y 0
      foreach inst $keep {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $keep]
      $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
  puts "gated_clocks: [llength [gated_clocks::gates]] gates drive $kept leaf buffers, $removed cells removed"
}

# Cluster each gate's registers into leaves of at most max_sinks, by
# k-means on their positions, and drive each leaf with one buffer at its
# centroid. The tree builder gives a gate of 64 registers an H-tree of three
# levels, whose eight leaves of eight registers each are kept by flatten.
# Leaves of about target_sinks, and never more than max_sinks, on BUFx12
# serve the same load with fewer buffers. With leaves of 20 on BUFx8 the
# edge at the far pins reached 64 ps at typical, against a limit of 60. With
# five leaves of up to 14 for 64 registers, the clusters had six spare
# places between them, so registers that met a full cluster went to a far
# one, and leaves up to 45 um across read 71 ps at typical after extraction.
proc gated_clocks::recluster {max_sinks target_sinks} {
  variable leaf_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $leaf_master]
  set before 0
  set after 0
  foreach gate [gated_clocks::gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set leaves {}
    foreach net [sram_clocks::tree_nets $gated_net] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend leaves $inst
        } else {
          lappend sinks $iterm
        }
      }
    }
    set count [llength $sinks]
    if {$count == 0} {
      continue
    }
    set k [expr {($count + $target_sinks - 1) / $target_sinks}]

    # Positions, and seeds spread along the longer side of the bounding box
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y]
    }
    set axis [expr {[gated_clocks::span $points 0] >= [gated_clocks::span $points 1] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      lappend centres [lindex $sorted [expr {($c * $count + $count / 2) / $k}]]
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
      set members [lrepeat $k {}]
      set index 0
      foreach point $points {
        set best 0
        set best_d ""
        for {set c 0} {$c < $k} {incr c} {
          lassign [lindex $centres $c] cx cy
          set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
          # Keep clusters within max_sinks
          if {[llength [lindex $members $c]] >= $max_sinks} {
            continue
          }
          if {$best_d eq "" || $d < $best_d} {
            set best $c
            set best_d $d
          }
        }
        lset members $best [concat [lindex $members $best] $index]
        incr index
      }
      set moved 0
      set next {}
      for {set c 0} {$c < $k} {incr c} {
        set sum_x 0
        set sum_y 0
        set m [lindex $members $c]
        foreach i $m {
          incr sum_x [lindex $points $i 0]
          incr sum_y [lindex $points $i 1]
        }
        if {[llength $m] == 0} {
          lappend next [lindex $centres $c]
          continue
        }
        set centre [list [expr {$sum_x / [llength $m]}] [expr {$sum_y / [llength $m]}]]
        if {$centre ne [lindex $centres $c]} {
          set moved 1
        }
        lappend next $centre
      }
      set centres $next
      if {!$moved} {
        break
      }
    }

    # Replace the old leaves with one buffer a cluster
    incr before [llength $leaves]
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $leaf
      if {$net ne "NULL" && $net ne $gated_net} {
        odb::dbNet_destroy $net
      }
    }
    set stem [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    for {set c 0} {$c < $k} {incr c} {
      set m [lindex $members $c]
      if {[llength $m] == 0} {
        continue
      }
      lassign [lindex $centres $c] cx cy
      set buffer [odb::dbInst_create $block $master "clkleaf_${c}_$stem"]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clkleaf_${c}_${stem}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $net
      foreach i $m {
        set iterm [lindex $sinks $i]
        $iterm disconnect
        $iterm connect $net
      }
      incr after
    }
  }
  puts "gated_clocks: [llength [gated_clocks::gates]] gates, $before leaf buffers replaced by $after of $leaf_master"
}

proc gated_clocks::span {points axis} {
  set values [lsort -integer [lmap point $points {lindex $point $axis}]]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}

# Spread the gates, each centred on its leaves, so that no 10 um bin holds
# more than max_area um2 of them. The row counters' 88 gates have leaves
# that overlap, and centred alone 69 of them landed in one bin, at 94% of
# its rows. Each gate goes to the bin with room nearest its centre.
proc gated_clocks::spread {max_area} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set used {}
  set moved 0
  set gates [lsort -command gated_clocks::by_name [gated_clocks::gates]]
  foreach gate $gates {
    set master [$gate getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lassign [$gate getLocation] x y
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set placed 0
    for {set ring 0} {$ring < 20 && !$placed} {incr ring} {
      set best ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
          set have [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
          if {$have + $area <= $max_area} {
            set d [expr {abs($dx) + abs($dy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
              set best [list $d $dx $dy $key]
            }
          }
        }
      }
      if {$best ne ""} {
        lassign $best d dx dy key
        dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + $area}]
        if {$dx != 0 || $dy != 0} {
          # Nearest point of that bin to the gate's centre
          set nx [expr {min(max($x, ($bx + $dx) * $bin), ($bx + $dx + 1) * $bin - [$master getWidth])}]
          set ny [expr {min(max($y, ($by + $dy) * $bin), ($by + $dy + 1) * $bin - [$master getHeight])}]
          $gate setLocation $nx $ny
          incr moved
        }
        set placed 1
      }
    }
  }
  puts "gated_clocks: $moved of [llength $gates] gates moved to bins with room"
}

proc gated_clocks::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Latest clock arrival at the registers of a gate. Gates line up their
# latest register, not their mean, since the later leaf balancing can
# delay a gate's early leaves but nothing brings a late leaf forward.
proc gated_clocks::gated_arrival {gate} {
  set latest ""
  foreach net [sram_clocks::tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  if {$latest eq ""} {
    error "gated_clocks: [$gate getName] drives no register"
  }
  return $latest
}

# Delay each gate until its registers arrive within a tolerance of the target
proc gated_clocks::balance {target tolerance rounds} {
  variable delay_master
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    set worst 0.0
    foreach gate [gated_clocks::gates] {
      set early [expr {$target - [gated_clocks::gated_arrival $gate]}]
      set worst [expr {max($worst, $early)}]
      if {$early <= $tolerance} {
        continue
      }
      set clock_pin [get_pins [[$gate findITerm CLK] getName]]
      set net [get_nets -of_objects $clock_pin]
      set name "clkgate_delay_${round}_[regsub -all {[^A-Za-z0-9_]} [$gate getName] _]"
      insert_buffer -buffer_cell $delay_master -net $net -load_pins $clock_pin {*}[gated_clocks::beside $gate] \
        -buffer_name $name -net_name ${name}_net
      [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]] setSigType CLOCK
      incr added
    }
    puts [format "gated_clocks: round %d, latest gate %.1f ps early, %d delay buffers added" $round $worst $added]
    if {$added == 0} {
      return
    }
  }
}

# Leaf nets of the core tree below the test mux: nets driven by a buffer
# that clock registers, with their register clock pins
proc gated_clocks::leaves {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins [$iterm getName]
      }
    }
    if {[llength $pins] > 0 && [gated_clocks::below_mux $net]} {
      lappend found [list $net [$driver getInst] $pins]
    }
  }
  return $found
}

# Whether a clock net lies below the core clock's test mux, through
# buffers and clock gates. The clock muxes' own registers, on the source
# clocks ahead of the mux, stay as they are.
proc gated_clocks::below_mux {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "u_clocking.u_core_test_mux.u_mux"} {
      return 1
    }
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Delay every leaf whose registers arrive more than tolerance before the
# median of the clock's registers, one buffer ahead of the leaf's buffer a
# round. The gates line up their registers' mean, and the tree builder
# leaves its own leaves up to 25 ps apart; this brings the early leaves of
# both up to the median, so that the skew is the late side's alone.
proc gated_clocks::balance_leaves {clock tolerance rounds} {
  variable delay_master
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set rows {}
    set arrivals {}
    foreach leaf [gated_clocks::leaves] {
      lassign $leaf net buffer pins
      set sum 0.0
      set count 0
      foreach name $pins {
        set pin [get_pins $name]
        set names {}
        foreach object [get_property $pin clocks] {
          lappend names [get_name $object]
        }
        if {$clock ni $names} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
          continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
        lappend arrivals $arrival
      }
      if {$count > 0} {
        lappend rows [list $buffer [expr {$sum / $count}]]
      }
    }
    if {[llength $arrivals] == 0} {
      error "gated_clocks: $clock reaches no leaf"
    }
    # Hold the first round's median, which later rounds would raise
    set arrivals [lsort -real $arrivals]
    if {$round == 1} {
      set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    }
    set added 0
    foreach row $rows {
      lassign $row buffer mean
      if {$median - $mean <= $tolerance} {
        continue
      }
      # About 40 ps a buffer at the slow corner, ahead of a leaf buffer
      set count [expr {max(1, int(($median - $mean) / 40))}]
      for {set index 0} {$index < $count} {incr index} {
        set input [get_pins [[$buffer findITerm A] getName]]
        set name "clkleaf_delay_${round}_${index}_[regsub -all {[^A-Za-z0-9_]} [$buffer getName] _]"
        insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $input] -load_pins $input \
          {*}[gated_clocks::beside $buffer] -buffer_name $name -net_name ${name}_net
        [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $input]]] setSigType CLOCK
      }
      incr added
    }
    set latest [lindex [lsort -real -index 1 $rows] end]
    puts [format "gated_clocks: leaf round %d, latest leaf %s at %.1f ps" $round [[lindex $latest 0] getName] [lindex $latest 1]]
    puts [format "gated_clocks: leaf round %d, target %.1f ps, registers from %.1f to %.1f ps, %d leaves delayed" \
      $round $median [lindex $arrivals 0] [lindex $arrivals end] $added]
    if {$added == 0} {
      break
    }
  }
  return $median
}

# Delay each partition's core_clk pin until its registers, at the pin's
# arrival plus the partition's own insertion from its view, reach the
# target. The tree builder left the partitions' registers 50 to 100 ps
# before the top's, which was most of the flat skew.
proc gated_clocks::balance_partitions {target tolerance rounds} {
  variable delay_master
  set text [read [open $::env(AGG_LANE_SLOW_LIB)]]
  set start [string first {pin("core_clk")} $text]
  set pin_text [string range $text $start [expr {$start + 2000}]]
  if {$start < 0 ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin_text -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin_text -> late]} {
    error "gated_clocks: no clock tree paths on core_clk in $::env(AGG_LANE_SLOW_LIB)"
  }
  set inside [expr {($early + $late) / 2.0}]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    set report {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "agg_lane"} {
        continue
      }
      set pin [get_pins [$inst getName]/core_clk]
      set gap [expr {$target - [get_property $pin arrival_max_rise] - $inside}]
      lappend report [format "%s %.1f" [$inst getName] $gap]
      if {$gap <= $tolerance} {
        continue
      }
      set count [expr {max(1, int($gap / 40))}]
      for {set index 0} {$index < $count} {incr index} {
        set name "clkpart_delay_${round}_${index}_[$inst getName]"
        set driver [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
        insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $pin] -load_pins $pin \
          {*}[gated_clocks::beside $driver] -buffer_name $name -net_name ${name}_net
        [$block findNet [get_full_name [get_nets -of_objects $pin]]] setSigType CLOCK
      }
      incr added
    }
    puts "gated_clocks: partition round $round, registers early by (ps) [join $report {, }], $added delayed"
    if {$added == 0} {
      break
    }
  }
}

# Median clock arrival at the registers that no gate drives
proc gated_clocks::free_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$clock getName]] arrival_max_rise]
    if {$arrival ne "" && $arrival > 0} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "gated_clocks: no free register found"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Mean clock arrival at the registers below a tree root pin
proc gated_clocks::tree_arrival {root_pin} {
  set sum 0.0
  set count 0
  set root [[ord::get_db_block] findITerm $root_pin]
  foreach net [sram_clocks::tree_nets [$root getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {$arrival ne "" && $arrival > -1e6 && $arrival < 1e6} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "gated_clocks: no timed register below $root_pin"
  }
  return [expr {$sum / $count}]
}

# Delay the register port's tree until it lines up with the core tree in
# shift, where both run on scan_clk. The flow's session holds the HS
# constraints, whose port budgets can't be read twice, so the shift arrival
# of each tree is scan_clk's arrival at its test mux plus the tree's own
# latency below the mux in HS.
proc gated_clocks::shift_arrival {mux} {
  set root [get_pins $mux/Y]
  set below [expr {[gated_clocks::tree_arrival $mux/Y] - [get_property $root arrival_max_rise]}]
  return [expr {[get_property [get_pins $mux/B1] arrival_max_rise] + $below}]
}

proc gated_clocks::balance_shift {tolerance rounds} {
  variable delay_master
  set block [ord::get_db_block]
  set cfg_mux u_clocking.u_cfg_test_mux.u_mux
  set core_mux u_clocking.u_core_test_mux.u_mux
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[gated_clocks::shift_arrival $core_mux] - [gated_clocks::shift_arrival $cfg_mux]}]
    puts [format "gated_clocks: shift round %d, register port tree %.1f ps before the core tree" $round $gap]
    if {$gap <= $tolerance} {
      return
    }
    # Clock buffers alone, about 25 ps each at the slow corner, several a
    # round while the gap is wide; no delay cell goes into a clock path
    set count [expr {max(1, int($gap / 40))}]
    for {set index 0} {$index < $count} {incr index} {
      set pin [get_pins $cfg_mux/Y]
      set name "clkshift_delay_${round}_$index"
      insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $pin] -buffer_name $name -net_name ${name}_net
      set root_net [[$block findITerm $cfg_mux/Y] getNet]
      $root_net setSigType CLOCK
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
          [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
        }
      }
    }
  }
}

# Delay each partition's scan_clk pin until its lane trees, at the pin's
# arrival plus the partition's own scan_clk insertion from its shift view,
# line up with the core tree in shift. The lane-tree chains otherwise shift
# 250 to 310 ps before the core registers at the slow corner, and the mean
# arrival that the scan ports' budgets count from falls between the two.
proc gated_clocks::balance_lane_scan {tolerance rounds} {
  variable delay_master
  set view [file join [file dirname $::env(AGG_LANE_SLOW_LIB)] agg_lane_shift_slow.lib]
  set text [read [open $view]]
  set start [string first {pin("scan_clk")} $text]
  set pin_text [string range $text $start [expr {$start + 2000}]]
  if {$start < 0 ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin_text -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $pin_text -> late]} {
    error "gated_clocks: no clock tree paths on scan_clk in $view"
  }
  set inside [expr {($early + $late) / 2.0}]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [gated_clocks::shift_arrival u_clocking.u_core_test_mux.u_mux]
    set added 0
    set report {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "agg_lane"} {
        continue
      }
      set pin [get_pins [$inst getName]/scan_clk]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} {
        error "gated_clocks: scan_clk does not reach [$inst getName]/scan_clk"
      }
      set gap [expr {$target - $arrival - $inside}]
      lappend report [format "%s %.1f" [$inst getName] $gap]
      if {$gap <= $tolerance} {
        continue
      }
      set count [expr {max(1, int($gap / 40))}]
      for {set index 0} {$index < $count} {incr index} {
        set name "clkscan_delay_${round}_${index}_[$inst getName]"
        set driver [[[[$inst findITerm scan_clk] getNet] getFirstOutput] getInst]
        insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $pin] -load_pins $pin \
          {*}[gated_clocks::beside $driver] -buffer_name $name -net_name ${name}_net
        [$block findNet [get_full_name [get_nets -of_objects $pin]]] setSigType CLOCK
      }
      incr added
    }
    puts "gated_clocks: lane scan round $round, lane trees early by (ps) [join $report {, }], $added delayed"
    if {$added == 0} {
      return
    }
  }
}
