# Lane partition constraints

if {![info exists mode] || $mode ni {hs ls shift}} {
  error "agg_lane constraints: set mode to hs, ls or shift before sourcing"
}

set core_period [expr {$mode eq "ls" ? 2000 : 1000}]
set lane_period [expr {$mode eq "ls" ? 5000 : 2500}]
set scan_period 10000
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks on the partition pins
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $lane_period [get_ports rx_clk]
create_clock -name ref_clk -period $lane_period [get_ports ref_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Lane clocks behind the glitch-free mux
#
# Once the tree is built, the mux output carries one generated clock for each
# source, so that only the lane tree sees them as exclusive. The tree builder
# stops on two generated clocks at one pin (CTS-0114), so before the tree the
# lane tree carries rx_clk and ref_clk themselves, bounded against each other
# like the other crossings below.
set rx_clocks rx_clk
set ref_clocks ref_clk
if {$tree_built} {
  set lane_mux_out [get_pins u_clocking.u_lane_clk_mux.u_or/Y]
  create_generated_clock -name rx_clk_lane -source [get_ports rx_clk] -master_clock rx_clk \
    -divide_by 1 -combinational -add $lane_mux_out
  create_generated_clock -name ref_clk_lane -source [get_ports ref_clk] -master_clock ref_clk \
    -divide_by 1 -combinational -add $lane_mux_out

  # The mux passes one source at a time, so no path runs from one lane clock
  # to the other behind it
  set_clock_groups -logically_exclusive -group [get_clocks rx_clk_lane] -group [get_clocks ref_clk_lane]
  lappend rx_clocks rx_clk_lane
  lappend ref_clocks ref_clk_lane
}
set lane_clocks [concat $rx_clocks $ref_clocks]

# Uncertainty
foreach {clocks period} [list core_clk $core_period $lane_clocks $lane_period scan_clk $scan_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clocks]
  set_clock_uncertainty -hold 8 [get_clocks $clocks]
}

# Mode selection
switch $mode {
  hs -
  ls {
    # Functional modes run the lane and core trees on their own clocks, with
    # the chains idle and the test muxes on the functional input
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
  shift {
    # Shift puts the lane tree on scan_clk and selects the scan input of
    # every scan flop
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
}

# Crossings between rx_clk and ref_clk
foreach {from to} [list $rx_clocks $ref_clocks $ref_clocks $rx_clocks] {
  # The glitch-free mux hands over between its sources through two-flop
  # synchronizers, and the PHY lock, data and reset reach both sides. Bound
  # each crossing to one lane period and drop hold, which the synchronizers
  # absorb. Before the tree this also covers the lane tree, where the bound
  # only repeats the lane period.
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $lane_period
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Crossings between the lane clocks and the core clock
#
# The elastic buffer pointers cross in Gray code into two-flop synchronizers,
# and the register and reset handshakes cross through synchronized request
# and acknowledge bits. Bound each crossing to the faster (core) period, so
# that a Gray code step lands within one cycle, and drop hold, which the
# synchronizers absorb.
set_max_delay -ignore_clock_latency -from [get_clocks $lane_clocks] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks $lane_clocks] -to [get_clocks core_clk]
# Same bound and reason towards the lane clocks
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clocks] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clocks]

# Crossings with the scan clock
#
# scan_clk only shifts, and in shift mode the top drives core_clk from
# scan_clk too. The paths between scan_clk and another clock are the chain
# ends at scan_in and scan_out and the synchronizers that stay on their own
# clocks. Bound them to the scan period and drop hold, which the shift
# clock's own paths keep.
set functional_clocks [concat core_clk $lane_clocks]
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $functional_clocks] $scan_period
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $functional_clocks]
# Same bound and reason towards scan_clk
set_max_delay -ignore_clock_latency -from [get_clocks $functional_clocks] -to [get_clocks scan_clk] $scan_period
set_false_path -hold -from [get_clocks $functional_clocks] -to [get_clocks scan_clk]

# Drivers and loads of the top
#
# Timing views get no driving cell, because write_timing_model counts it
# into every arc. The top times its own drivers into the partition's pins.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The schedule and elastic buffer SRAMs have only a typical view
foreach macro {fakeram7_64x21 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source [file join [file dirname [info script]] agg_lane_ports.sdc]
