# Gated clock branches of the top

# The tree builder gives each clock gate its own tree of three buffer levels
# over its 64 registers, which clocks the gate about 185 ps before them and
# takes that much from its enable path. The gates here drive their
# registers directly, and buffers ahead of each gate then line its
# registers up with the free ones.
namespace eval gated_clocks {
  variable gate_master ICGx8DC_ASAP7_75t_R
  variable delay_master BUFx4_ASAP7_75t_R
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

# Mean clock arrival at the registers of a gate
proc gated_clocks::gated_arrival {gate} {
  set sum 0.0
  set count 0
  foreach net [sram_clocks::tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "gated_clocks: [$gate getName] drives no register"
  }
  return [expr {$sum / $count}]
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
      insert_buffer -buffer_cell $delay_master -net $net -load_pins $clock_pin \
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
    set cell [expr {$gap > 100 ? "HB4xp67_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set pin [get_pins $cfg_mux/Y]
    set name "clkshift_delay_$round"
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -buffer_name $name -net_name ${name}_net
    set root_net [[$block findITerm $cfg_mux/Y] getNet]
    $root_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      }
    }
  }
}
