# Newmarket-AGG top scan chains

# The shared scan script finds the synchronizer stages, which stay unscanned
# as in the partitions. Its swap and stitch follow the partition's trees.
source [file join [file dirname [info script]] .. common scan.tcl]

set ::scan_chains {16 17 18 19}
set ::scan_trees {
  core u_clocking.u_core_test_mux.u_mux
  register u_clocking.u_cfg_test_mux.u_mux
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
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

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "scan: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc scan_new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer between an input port and all its loads, beside the pin
proc scan_buffer_input {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [scan_port_net $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set stem [string map {[ _ ] {}} $port]
  set buffer [scan_new_inst BUFx2_ASAP7_75t_R "${stem}_input_buffer" [expr {[$box xMin] - 2000}] [$box yMin]]
  set buffered [scan_new_net "${stem}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Swap plain flops for scan flops, leaving SI to the stitch
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set stages [scan::synchronizers $flops {core_clk_sel}]

  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $stages $name]} {
      puts "scan: unscanned $name ([dict get $stages $name])"
      continue
    }
    regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive flavour
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops for SDFH"
}

# The clock tree a scan flop is on, from the test mux ahead of its clock
proc scan_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    dict for {tree mux} $::scan_trees {
      if {[$driver getName] eq $mux} {
        return $tree
      }
    }

    # Walk back through clock gates and buffers
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: [$inst getName] is on neither the core nor the register tree"
}

# Serpentine order through bands of 5 um, west to east in even bands
proc scan_order {insts} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Link flops in order and return the last one's QN net
proc scan_link {insts net} {
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [scan_new_net "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# The clock group of a scan flop: the clock gate that drives it, or "free"
# for a flop on the tree's ungated branch. Stitching runs before the clock
# tree, when each gate still drives its registers directly.
proc scan_group_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return free
}

# Units of a chain: each gated group whole, and the free flops in tiles of
# 20 um, each with its centroid
proc scan_units {insts} {
  set tile [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set members {}
  foreach inst $insts {
    set group [scan_group_of $inst]
    if {$group eq "free"} {
      lassign [$inst getLocation] x y
      set group "free [expr {$x / $tile}] [expr {$y / $tile}]"
    }
    dict lappend members $group $inst
  }
  set units {}
  dict for {key flops} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $key 0] $flops]
  }
  return $units
}

# Serpentine order of units by their centroids, in bands of 25 um
proc scan_unit_order {units} {
  set band [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Nearest-neighbour order of a unit's flops, from the one nearest to the
# chain's last flop. A gate's registers spread over about 50 um among other
# gates' registers, where bands of 5 um gave SI nets of 112,000 um in all,
# four times the stitch by location.
proc scan_tour {insts from} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  if {$from ne ""} {
    lassign [$from getLocation] cx cy
  } else {
    lassign [lindex [lsort -integer -index 0 $points] 0] cx cy
  }
  set ordered {}
  while {[llength $points] > 0} {
    set best 0
    set best_d ""
    set index 0
    foreach point $points {
      set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$best_d eq "" || $d < $best_d} {
        set best $index
        set best_d $d
      }
      incr index
    }
    lassign [lindex $points $best] cx cy inst
    lappend ordered $inst
    set points [lreplace $points $best $best]
  }
  return $ordered
}

# A lockup latch clocked with the flop that launches into it, so that a
# chain passes between clock groups half a shift cycle after the launch
proc scan_lockup {name from net} {
  lassign [$from getLocation] x y
  set latch [scan_new_inst DLLx1_ASAP7_75t_R $name $x $y]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  set net [scan_new_net "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# Stitch four chains once the cells are placed. Consecutive flops share a
# clock group: each clock gate's registers follow one another, and the free
# flops go in tiles. Where a chain passes from one group to another, a
# lockup latch takes the bit, so that the skew between the groups' branches
# needs no hold buffers in shift. The stitch by location alone crossed
# groups at 6,886 of 8,437 links, where the clock-tree stage's hold repair
# put 6,539 delay cells.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set trees {core {} register {}}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend trees [scan_tree_of $inst] $inst
    }
  }
  set core [dict get $trees core]
  set register [dict get $trees register]
  set total [expr {[llength $core] + [llength $register]}]
  set length [expr {($total + 3) / 4}]
  puts "scan: [llength $core] flops on the core tree, [llength $register] on the register tree"

  # Cut the core tree's units, in serpentine order, into chains of about
  # equal length; the last chain takes the register tree too
  set groups {}
  set current {}
  set count 0
  foreach unit [scan_unit_order [scan_units $core]] {
    set flops [lindex $unit 3]
    if {[llength $groups] < 3 && $count > 0 && $count + [llength $flops] / 2 > $length} {
      lappend groups $current
      set current {}
      set count 0
    }
    lappend current $unit
    incr count [llength $flops]
  }
  lappend groups $current

  set latches 0
  foreach chain $::scan_chains units $groups {
    set net [scan_buffer_input "scan_in\[$chain\]"]
    set previous ""
    set previous_group ""
    set flops 0
    set first ""
    foreach unit $units {
      set group [lindex $unit 2]
      set order [scan_tour [lindex $unit 3] $previous]
      if {$previous ne "" && $group ne $previous_group} {
        set net [scan_lockup "scan_lockup_${chain}_$latches" $previous $net]
        incr latches
      }
      set net [scan_link $order $net]
      if {$first eq ""} {
        set first [lindex $order 0]
      }
      set previous [lindex $order end]
      set previous_group $group
      incr flops [llength $order]
    }

    # Lockup latch where the chain passes from the core tree to the register tree
    if {$chain == 19 && [llength $register] > 0} {
      set tail [scan_order $register]
      set net [scan_lockup "scan_lockup$chain" $previous $net]
      set net [scan_link $tail $net]
      set previous [lindex $tail end]
      incr flops [llength $tail]
    }

    # Output buffer at the scan_out pin, in place of the tie-off
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      scan_drop_tie $old
    }
    set port_out [odb::dbNet_create $block "scan_out\[$chain\]"]
    $bterm connect $port_out
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [scan_new_inst BUFx2_ASAP7_75t_R "scan_out_${chain}_output_buffer" [expr {[$pin_box xMin] - 2000}] [$pin_box yMin]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_out
    puts "scan: chain $chain has $flops flops in [llength $units] units, from [$first getName] to [$previous getName]"
  }
  puts "scan: $latches lockup latches between clock groups"
}

# Remove a tie cell left without loads
proc scan_drop_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
