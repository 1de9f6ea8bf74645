# Newmarket-AGG top hook after the clock tree

source [file join [file dirname [file normalize [info script]]] .. common sram_clocks.tcl]

# Hang the SRAM clock pins on the register tree, each on a buffer of its
# own beside the pin. An SRAM clock pin loads 25 fF; hung on the nearest
# register leaf, both clock pins of the two tag SRAMs (100 fF) went onto
# one leaf of 22 registers, whose edge was 122 ps at the slow corner.
sram_clocks::attach 0

# Give each partition's core_clk pin a buffer of its own beside the pin. The
# tree builder drives two partitions from one leaf over 90 um of wire, which
# left a 180 ps edge at the pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_lane"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set driver ""
  foreach member [[$iterm getNet] getITerms] {
    if {[$member isOutputSignal]} {
      set driver $member
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "post_cts: no tree buffer drives [$inst getName]/core_clk"
  }
  set old [$iterm getNet]
  set net [sram_clocks::local_buffer $inst $iterm $driver]
  $iterm connect $net
  puts "post_cts: [$inst getName]/core_clk on its own buffer"

  # Remove a leaf buffer that has nothing left to drive
  if {[llength [$old getITerms]] == 1} {
    set leaf [$driver getInst]
    puts "post_cts: removed the empty leaf [$leaf getName]"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
  }
}

# Drive the gated branches' leaf buffers from their gates, then delay each
# gate until its registers line up with the free ones
source [file join [file dirname [file normalize [info script]]] gated_clocks.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_arrival [gated_clocks::free_arrival]
gated_clocks::flatten
gated_clocks::recluster 13 10
gated_clocks::spread 4.0
detailed_placement
estimate_parasitics -placement
gated_clocks::balance $free_arrival 12 6

# Then delay the early leaves, free and gated, and the partitions' pins to
# the registers' median
set target [gated_clocks::balance_leaves core_a 15 4]
gated_clocks::balance_partitions $target 15 4

# Delay the register port's tree and the partitions' lane trees to the
# core tree's latency in shift
gated_clocks::balance_shift 15 12
gated_clocks::balance_lane_scan 15 12

# Give the port registers a branch of their own that tracks the gated
# registers at both corners, at the mean arrival that the budgets count from
source [file join [file dirname [file normalize [info script]]] port_clocks.tcl]
port_clocks::branch core_a slow 10 8 6

# Read the constraints again, since port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Buffer the test and select inputs. The case analysis of every mode holds
# them constant, so the placement repair left scan_en's 8,550 loads and
# scan_mode's test muxes on the ports' input buffers.
unset_case_analysis [get_ports {scan_en scan_mode core_clk_sel}]
repair_design_helper
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Free the HB delay cells for hold repair, which the platform bars with
# every other *xp* cell
unset_dont_use [get_lib_cells HB*]

# Repair in HS, the flow's mode. Hold repair needs more buffers than the
# default fifth of the design's, mostly on scan paths between gated and
# free branches.
repair_timing_helper -max_buffer_percent 40

# Repair setup once more. With both corners loaded the gated branches take
# the slow corner's latency at the fast one too, so hold repair buffers
# paths that one corner at a time does not fail, and takes back setup.
repair_timing_helper -setup

# Legalize and connect the new cells. Shift-mode hold is judged at sign-off:
# the port budgets' reference pins keep a second mode's SDC out of this
# session.
detailed_placement
global_connect
