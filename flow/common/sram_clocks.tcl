# SRAM clock pins around the clock tree

# ORFS sources its hooks inside a procedure, so shared state lives in a
# namespace and in the database.
namespace eval sram_clocks {
  variable pins {clk wclk rclk}
}

proc sram_clocks::log {message} {
  puts "sram_clocks: $message"
}

# Disconnect every macro clock pin and remember its net as a property of
# the instance, so that the next session can put it back
proc sram_clocks::detach {} {
  variable pins
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      odb::dbStringProperty_create $inst "sram_clock_$name" [$net getName]
      $iterm disconnect
      sram_clocks::log "detached [$inst getName]/$name from [$net getName]"
      incr count
    }
  }
  if {$count == 0} {
    error "sram_clocks: no macro clock pin found"
  }
}

# Return the clock nets below a root net: every net reached through
# buffers and inverters of the tree
proc sram_clocks::tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return a new clock buffer of the leaf's own size, driven from the leaf
# driver's input net and standing just outside the macro beside its pin
proc sram_clocks::local_buffer {inst iterm driver} {
  set block [ord::get_db_block]
  set master [[$driver getInst] getMaster]
  set parent [[[$driver getInst] findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} "clkbuf_sram_[$inst getName]_[[$iterm getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  set gap [expr {[$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  return $net
}

# Connect each detached pin to the leaf net of its own tree whose driver is
# nearest, so the SRAM is clocked with the registers around it. Where that
# driver stands far from the pin, a buffer beside the pin takes the leaf's
# place, since the long wire alone gave the pin a slow edge and a late one.
proc sram_clocks::attach {{reach_um 10}} {
  variable pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    foreach name $pins {
      set property [odb::dbStringProperty_find $inst "sram_clock_$name"]
      if {$property eq "NULL"} {
        continue
      }
      set root [$block findNet [$property getValue]]
      if {$root eq "NULL"} {
        error "sram_clocks: no net [$property getValue] for [$inst getName]/$name"
      }
      set iterm [$inst findITerm $name]
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set best ""
      set best_driver ""
      set best_distance 0
      foreach net [sram_clocks::tree_nets $root] {
        set leaf 0
        set driver ""
        foreach member [$net getITerms] {
          if {[$member isOutputSignal]} {
            set driver $member
          } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[[$member getInst] getMaster] getName]]} {
            set leaf 1
          }
        }
        if {!$leaf || $driver eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_driver $driver
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "sram_clocks: no register leaf below [$root getName] for [$inst getName]/$name"
      }
      if {$best_distance > $reach_um * $dbu} {
        set best [sram_clocks::local_buffer $inst $iterm $best_driver]
      }
      $iterm connect $best
      odb::dbProperty_destroy $property
      sram_clocks::log [format "attached %s/%s to %s, leaf driver %.1f um away" [$inst getName] $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
      incr count
    }
  }
  if {$count == 0} {
    error "sram_clocks: no detached macro clock pin found"
  }
}
