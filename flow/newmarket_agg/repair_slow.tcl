# Newmarket-AGG top setup repair at the slow corner

# With both corners loaded the gated branches take the slow corner's
# latency at the fast one too, and the flow's repair then keeps phantom
# hold slack on the paths that miss setup. This session loads the slow
# corner alone, repairs setup and legalizes.
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match */agg_lane_*.lib $lib]} {
    set lib $::env(AGG_LANE_VIEWS)/agg_lane_hs_slow.lib
  }
  read_liberty $lib
}
read_db $::env(REPAIR_ODB)

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again on these parasitics, so that the port budgets'
# reference register is picked on wires, as sign-off picks it on its
# extraction
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with a margin and legalize. In the first full pass the
# routed top's slow-corner setup came out 49 ps below this stage's estimate
# on placement parasitics (+0.9 ps after the tree, -48.1 ps at sign-off),
# so the repair aims 20 ps above zero and the post-route ECO takes the rest.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 20
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $::env(REPAIR_ODB)
