# Newmarket-AGG top hook after the clock tree

source [file join [file dirname [file normalize [info script]]] .. common sram_clocks.tcl]

# Hang the SRAM clock pins on the register tree
sram_clocks::attach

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

# Clock the ISP output and skid registers later, as useful skew. They sit
# on the early leaves of the tree, 130 ps before the mean arrival that the
# isp_ready budget counts from, and no logic repair closes that path.
estimate_parasitics -placement
set skew_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stage\.(isp_|skid_)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend skew_pins [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
  }
}
set skew_stages 3
dict for {leaf names} $skew_pins {
  set pins [lmap name $names {get_pins $name}]
  set net $leaf
  for {set stage 0} {$stage < $skew_stages} {incr stage} {
    set buffer "clkskew_${stage}_[regsub -all {[^A-Za-z0-9_]} $leaf _]"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $net] -load_pins $pins \
      -buffer_name $buffer -net_name ${buffer}_net
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    [$block findNet $net] setSigType CLOCK
  }
  puts "post_cts: [llength $pins] ISP registers on $leaf delayed by $skew_stages buffers"
}

# Read the constraints again, since port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Buffer the scan enable. The case analysis of every mode holds it constant,
# so the placement repair left its 8,550 loads on the port's input buffer.
unset_case_analysis [get_ports scan_en]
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

# Legalize and connect the new cells. Shift-mode hold is judged at sign-off:
# the port budgets' reference pins keep a second mode's SDC out of this
# session.
detailed_placement
global_connect
