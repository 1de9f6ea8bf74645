# Scan swap and stitch

# ORFS sources its hooks inside a procedure, so shared state lives in ::scan.
namespace eval scan {
  variable roots_cache
  array set roots_cache {}
}

proc scan::log {message} {
  puts "scan: $message"
}

proc scan::is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master_name]
}

# Return the input ports and registers that drive a net, looking through
# combinational cells and through the clock input of clock gates
proc scan::net_roots {net} {
  variable roots_cache
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists roots_cache($key)]} {
    return $roots_cache($key)
  }
  set roots_cache($key) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend roots {*}[scan::net_roots [[$inst findITerm CLK] getNet]]
    } elseif {[scan::is_sequential $master_name]} {
      lappend roots "reg:[$inst getName]"
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend roots {*}[scan::net_roots [$input getNet]]
        }
      }
    }
  }
  set roots_cache($key) [lsort -unique $roots]
  return $roots_cache($key)
}

# Name the clock tree of a register: lane (behind the lane mux), core, or
# rx, ref, other for registers on a raw source
proc scan::tree {inst} {
  set roots [scan::net_roots [[$inst findITerm CLK] getNet]]
  set rx [expr {"rx_clk" in $roots}]
  set ref [expr {"ref_clk" in $roots}]
  if {$rx && $ref} {
    return lane
  } elseif {"core_clk" in $roots && !$rx && !$ref} {
    return core
  } elseif {$rx} {
    return rx
  } elseif {$ref} {
    return ref
  }
  return other
}

# Return the register that drives a pin through buffers and inverters alone
proc scan::direct_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[scan::is_sequential $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Decide which registers are synchronizer stages: the wrappers' stage
# registers by name, and any register fed straight from another tree or from
# an asynchronous port, together with the register it feeds directly
proc scan::synchronizers {flops asynchronous_ports} {
  set stages {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {(^|\.)(stages|enable[01]_sync)\\?\[\d+\\?\]} $name]} {
      dict set stages $name "wrapper stage"
      continue
    }
    set driver [scan::direct_driver [$inst findITerm D]]
    if {[string match port:* $driver]} {
      if {[string range $driver 5 end] in $asynchronous_ports} {
        dict set stages $name "first stage after [string range $driver 5 end]"
      }
    } elseif {$driver ne "" && [scan::tree $driver] ne [scan::tree $inst]} {
      dict set stages $name "first stage after [$driver getName]"
    }
  }
  foreach inst $flops {
    set driver [scan::direct_driver [$inst findITerm D]]
    if {$driver ne "" && ![string match port:* $driver] && [dict exists $stages [$driver getName]]
        && ![dict exists $stages [$inst getName]]} {
      dict set stages [$inst getName] "second stage after [$driver getName]"
    }
  }
  return $stages
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop on the lane or core tree for a scan flop of the same
# size and flavour, with SE on scan_en and SI left for the stitch
proc scan::swap {asynchronous_ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan::port_net $block scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set stages [scan::synchronizers $flops $asynchronous_ports]

  set swapped 0
  set skipped {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $stages $name]} {
      lappend skipped "$name ([dict get $stages $name])"
      continue
    }
    set tree [scan::tree $inst]
    if {$tree ni {lane core}} {
      lappend skipped "$name (on the $tree clock, outside both trees)"
      continue
    }
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${size}_ASAP7_75t_$flavour for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  scan::log "swapped $swapped flops for scan flops, left [llength $skipped] unscanned"
  foreach line $skipped {
    scan::log "  unscanned: $line"
  }
  return $swapped
}

# Order a chain's flops in vertical stripes, down one stripe and up the
# next, so that every hop is short
proc scan::order {flops stripe_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {int($x / $stripe_width)}] $y $x $inst]
  }
  set ordered {}
  set stripes [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set down 1
  foreach stripe $stripes {
    set members [lsearch -all -inline -index 0 -integer $keyed $stripe]
    set members [lsort -integer -index 1 [expr {$down ? "-decreasing" : "-increasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 3]
    }
    set down [expr {!$down}]
  }
  return $ordered
}

# Cut a scan output from whatever the netlist drove it with
proc scan::free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[llength [$net getBTerms]] > 1} {
    set own [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $own
    set net $own
  }
  return $net
}

# Stitch the scan flops into four chains by location: chains 0 and 1 on the
# lane tree, 2 and 3 on the core tree
proc scan::stitch {report buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set by_tree [dict create lane {} core {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set tree [scan::tree $inst]
      if {$tree ni {lane core}} {
        error "scan: [$inst getName] is a scan flop on the $tree clock"
      }
      dict lappend by_tree $tree $inst
    }
  }

  set buffer_master [$db findMaster $buffer]
  if {$buffer_master eq "NULL"} {
    error "scan: no buffer $buffer"
  }
  set out [open $report w]
  set chain 0
  dict for {tree flops} $by_tree {
    if {[llength $flops] < 2} {
      error "scan: only [llength $flops] scan flops on the $tree tree"
    }
    # Split the tree's flops into a west and an east half
    set sorted [lsort -integer -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    set half [expr {[llength $sorted] / 2}]
    foreach members [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set ordered [scan::order $members [expr {10 * $dbu}]]

      # Connect scan_in to the first flop and each flop to the next
      set previous [scan::port_net $block "scan_in\[$chain\]"]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Drive scan_out through a buffer from the last flop
      set output [scan::free_output $block "scan_out\[$chain\]"]
      set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $output

      puts $out "chain $chain tree $tree flops [llength $ordered] from scan_in\[$chain\] to scan_out\[$chain\]"
      foreach inst $ordered {
        lassign [$inst getLocation] x y
        puts $out [format "  %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      scan::log "chain $chain on the $tree tree: [llength $ordered] flops"
      incr chain
    }
  }
  close $out
  scan::log "wrote the chain order to $report"
}
