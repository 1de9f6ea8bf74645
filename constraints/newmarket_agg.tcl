# Newmarket-AGG top constraints

if {![info exists mode] || $mode ni {hs ls shift}} {
  error "newmarket_agg constraints: set mode to hs, ls or shift before sourcing"
}

set lanes {0 1 2 3}
set lane_period [expr {$mode eq "ls" ? 5000 : 2500}]
set core_mux_out [get_pins u_clocking.u_core_clk_mux.u_or/Y]

# Core clock sources
create_clock -name core_a -period 1000 [get_ports core_a_clk]
create_clock -name core_b -period 2000 [get_ports core_b_clk]

# Lane clocks
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $lane_period [get_ports phy${lane}_rx_clk]
  create_clock -name ref_clk$lane -period $lane_period [get_ports phy${lane}_ref_clk]
}

# Register port and scan clocks
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 8 $clock
}

# Mode selection
switch $mode {
  hs {
    # HS runs the core on core_a without scan
    set_case_analysis 0 [get_ports {core_clk_sel scan_mode scan_en}]
  }
  ls {
    # LS runs the core on core_b without scan
    set_case_analysis 1 [get_ports core_clk_sel]
    # LS has no scan either
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
  shift {
    # Shift puts every register on scan_clk with the chains enabled
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
}

# The select reaches the glitch-free mux only through its enable
# synchronizers, which case analysis does not pass. Stop the deselected
# source at the mux output so that the core tree carries one clock.
switch $mode {
  hs { set_sense -type clock -stop_propagation -clocks [get_clocks core_b] $core_mux_out }
  ls { set_sense -type clock -stop_propagation -clocks [get_clocks core_a] $core_mux_out }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The output schedule and staging SRAMs have only a typical view
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Port clocks by mode. In shift every register runs on scan_clk.
switch $mode {
  hs { set core_clock core_a; set register_clock cfg_clk }
  ls { set core_clock core_b; set register_clock cfg_clk }
  shift { set core_clock scan_clk; set register_clock scan_clk }
}
set core_period [get_property [get_clocks $core_clock] period]

# PHY data and lock
#
# The budget counts from the lane registers that capture the PHY data, as the
# partition's own budget does. Here the partitions are macros, which
# at_mean_arrival leaves out, so the delay takes the partition's rx_clk pin
# for its reference and adds the lane tree's insertion from that pin, which
# make views-agg_lane measures beside the views. Sign-off and the hand-off
# read the SDC in one session a corner and take that corner's figure; a
# session with several corners takes the earliest corner's for -min and the
# latest's for -max, which is pessimistic on both sides. Linked flat,
# at_mean_arrival finds the lane registers themselves.
set phy_budget [expr {0.40 * $lane_period}]
set lane_views [file join [file dirname [info script]] .. build flow agg_lane views]
if {[info exists ::env(AGG_LANE_VIEWS)]} {
  set lane_views $::env(AGG_LANE_VIEWS)
}
set lane_insertion {}
foreach insertion_file [lsort [glob -nocomplain -directory $lane_views agg_lane_insertion_*.tcl]] {
  source $insertion_file
}
set flat [expr {[info exists ::flat_hierarchy] && $::flat_hierarchy}]

# Count from the PHY pins without the partition's views
#
# The stand-in views and the early views have no lane tree, and so no
# insertion file. The budget then counts from the port's edge, as before
# the partition is routed.
if {!$flat && ![dict size $lane_insertion]} {
  puts "newmarket_agg constraints: no lane clock insertion in $lane_views, so the PHY budget counts from the ports"
}

# Take the session's corner, or bound over all corners
#
# The flow's scripts source this file at their global level and keep the
# corner they load in a variable of their own, so the names here differ.
set insertion_min 0.0
set insertion_max 0.0
if {!$flat && [dict size $lane_insertion]} {
  if {[info exists ::SIGNOFF_ROLE] && [dict exists $lane_insertion $::SIGNOFF_ROLE]} {
    set insertion_corners [list $::SIGNOFF_ROLE]
  } elseif {[info exists ::timing_corner] && [dict exists $lane_insertion $::timing_corner]} {
    set insertion_corners [list $::timing_corner]
  } else {
    set insertion_corners [dict keys $lane_insertion]
  }
  set insertion_figures [lmap insertion_corner $insertion_corners { dict get $lane_insertion $insertion_corner rx_clk }]
  set insertion_min [tcl::mathfunc::min {*}$insertion_figures]
  set insertion_max [tcl::mathfunc::max {*}$insertion_figures]
  puts "newmarket_agg constraints: PHY budget from the lane registers, rx_clk insertion $insertion_min to $insertion_max ps ($insertion_corners)"
}

foreach lane $lanes {
  if {$flat || ![dict size $lane_insertion]} {
    set outside [at_mean_arrival rx_clk$lane]
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set outside [list -clock rx_clk$lane -reference_pin [get_pins u_lane$lane/rx_clk]]
  } else {
    set outside [list -clock rx_clk$lane]
  }
  set ports [get_ports [list phy${lane}_data* phy${lane}_lock]]
  set_input_delay {*}$outside -max [expr {$phy_budget + $insertion_max}] $ports
  set_input_delay {*}$outside -min $insertion_min $ports
}

# ISP stream
set outside [at_mean_arrival $core_clock]
set isp_outputs [get_ports {isp_valid isp_data* isp_stream_id* isp_line_flags* isp_keep* isp_error}]
set_input_delay {*}$outside -max [expr {0.55 * $core_period}] [get_ports isp_ready]
set_input_delay {*}$outside -min 0 [get_ports isp_ready]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $isp_outputs
set_output_delay {*}$outside -min 0 $isp_outputs

# Bypass port
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports {safety_valid safety_data*}]
set_output_delay {*}$outside -min 0 [get_ports {safety_valid safety_data*}]

# Register port
set outside [at_mean_arrival $register_clock]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 4500 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 4500 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous inputs take a delay of 0 on the domain they clear or select
set_input_delay -clock $core_clock 0 [get_ports {core_rst_n core_clk_sel}]
set_input_delay -clock $register_clock 0 [get_ports cfg_rst_n]
foreach lane $lanes {
  set_input_delay -clock rx_clk$lane 0 [get_ports phy${lane}_rst_n]
}

# Crossings and asynchronous inputs. Every bound ignores clock latency and
# drops the hold check, since a synchronizer or a handshake receives each one.

# Each enable of the glitch-free mux reaches the other source's two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks core_a] -to [get_clocks core_b] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_b] -to [get_clocks core_a] 1000
set_false_path -hold -from [get_clocks core_a] -to [get_clocks core_b]
set_false_path -hold -from [get_clocks core_b] -to [get_clocks core_a]

# The register port crosses by a four-phase handshake. The held access word
# and the read data stay stable while the other side samples them.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks $core_clock] $core_period
  set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks cfg_clk] $core_period
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks cfg_clk]
}

# rx and ref of a lane are logically exclusive only behind the lane's clock
# mux, inside the partition, where its own constraints group them. At this
# level they meet at the partition's pins: the lane mux synchronizes lock on
# the ref_clk side, and PHY data reaches the ref_clk view of the lane
# registers. A clock group would drop these paths in OpenSTA even with
# -allow_paths, so one lane period bounds them as a crossing.
foreach lane $lanes {
  set_max_delay -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks ref_clk$lane] $lane_period
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks ref_clk$lane]
}

# Crossings inside the partitions, read only when both levels are linked flat.
# At this level the partitions are timed by their views, which hold none of
# these paths, and sign-off requires each exception to match paths in some
# mode, so only the flat-timing scripts set ::flat_hierarchy before reading
# this file.
if {[info exists ::flat_hierarchy] && $::flat_hierarchy} {
  foreach lane $lanes {
    # Flat, the lane tree carries both lane clocks behind the glitch-free
    # mux, which hands over through two-flop synchronizers. One lane period
    # bounds ref_clk to rx_clk as it does the other way. Hold stays checked
    # within each lane clock.
    set_max_delay -ignore_clock_latency -from [get_clocks ref_clk$lane] -to [get_clocks rx_clk$lane] $lane_period
    set_false_path -hold -from [get_clocks ref_clk$lane] -to [get_clocks rx_clk$lane]
  }

  # The elastic buffer pointers cross in Gray code into two-flop synchronizers,
  # and the register and reset handshakes cross through synchronized request
  # and acknowledge bits. Bound each crossing to the core period, so that a
  # Gray code step lands within one cycle, and drop hold, which the
  # synchronizers absorb. In shift the core and lane trees run on scan_clk, so
  # the bound is the shift period, as for the partition's scan crossings.
  foreach lane $lanes {
    set lane_clocks [get_clocks [list rx_clk$lane ref_clk$lane]]
    set_max_delay -ignore_clock_latency -from $lane_clocks -to [get_clocks $core_clock] $core_period
    set_false_path -hold -from $lane_clocks -to [get_clocks $core_clock]
    # Same bound and reason towards the lane clocks
    set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to $lane_clocks $core_period
    set_false_path -hold -from [get_clocks $core_clock] -to $lane_clocks
  }
}

# Scan data reaches the scan inputs of the top's flops and of the partitions'
# core and lane trees outside shift, where it is never selected, and the chain
# ends leave the same trees for scan_out. One shift period bounds both.
if {$mode ne "shift"} {
  set functional [list $core_clock]
  foreach lane $lanes {
    lappend functional rx_clk$lane ref_clk$lane
  }
  foreach clock $functional {
    set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $clock] 10000
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $clock]
  }
  foreach clock [concat $functional cfg_clk] {
    set_max_delay -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks scan_clk] 10000
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks scan_clk]
  }
}

# PHY lock also enters each partition's core side through a two-flop
# synchronizer. A bound from a port counts its input delay, so it gets the
# PHY's budget plus one core period, as in the partition. The delay holds the
# lane tree's insertion too, so the bound takes it as well.
if {$mode ne "shift"} {
  foreach lane $lanes {
    set_max_delay -ignore_clock_latency -from [get_ports phy${lane}_lock] -to [get_clocks $core_clock] \
      [expr {$phy_budget + $insertion_max + $core_period}]
    set_false_path -hold -from [get_ports phy${lane}_lock] -to [get_clocks $core_clock]
  }
}

# In shift the partitions' lane trees run on scan_clk, where PHY data and
# lock are never selected. One shift period bounds them.
if {$mode eq "shift"} {
  foreach lane $lanes {
    set_max_delay -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks scan_clk] 10000
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks scan_clk]
  }
}

# core_rst_n asserts at once. The core reset synchronizer releases it, and in
# the glitch-free mux it only presets the enable flops, so one core_a period
# bounds it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is released by the register port's own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 10000
set_false_path -hold -from [get_ports cfg_rst_n]

# Each PHY reset is released by its lane's synchronizer in the partition
foreach lane $lanes {
  set_max_delay -ignore_clock_latency -from [get_ports phy${lane}_rst_n] $lane_period
  set_false_path -hold -from [get_ports phy${lane}_rst_n]
}

# core_clk_sel is static in HS and LS by case analysis. In shift it is free and
# reaches the glitch-free mux only through its enable synchronizers.
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency -from [get_ports core_clk_sel] 1000
  set_false_path -hold -from [get_ports core_clk_sel]
}

# In shift scan_en is 1, so every scan flop loads its scan input and what its
# data input sees is never stored; the synchronizers' first stages, which
# are plain flops, capture what no chain reads. Hold from registers into
# those data inputs is dropped in shift; scan inputs, scan enables, every
# other pin and every path from a port or a macro stay timed. These paths are the functional crossings and register paths, which
# the functional modes time, and in shift both ends run on scan_clk through
# trees balanced for the functional clocks (the register port's tree is
# delayed 360 ps there). make check-shift-cuts proves on the final netlists
# that each scan flop takes scan_en through buffers alone and that no path
# from a first stage reaches a chain.
if {$mode eq "shift"} {
  # The brackets of stages[0] stand unescaped: escaped, they match in sta
  # but not in openroad, whose netlist keeps them in its names
  set scan_data [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
  set first_stages [get_pins -quiet {*stages[0]*/D}]
  # A netlist before scan insertion has no scan flop, but every netlist has
  # the first stages
  if {[llength $first_stages] == 0} {
    error "newmarket_agg constraints: no synchronizer first stage found for the shift-mode hold exception"
  }
  puts "newmarket_agg constraints: shift hold dropped into [llength $scan_data] scan flops' and [llength $first_stages] first stages' data inputs"
  # Only paths from registers: hold from the ports stays timed, as their
  # budgets ask, and so does hold from the partitions and SRAMs
  set_false_path -hold -from [all_registers] -to [concat $scan_data $first_stages]
}

# scan_mode is held by case analysis in every mode, so it needs no bound
