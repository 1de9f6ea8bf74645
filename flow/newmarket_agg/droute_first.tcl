# Newmarket-AGG top: the first part of detailed routing
#
# The router's first passes, from the global route with its repair rounds
# (5_1_grt.odb), up to the pass that DETAILED_ROUTE_END_ITERATION names
# (numbered from 0, as the router prints them). They are the passes that
# route every net afresh; the database they leave holds every net's wires
# and the violations that remain, and the route stage (droute_rest.tcl)
# repairs from there. The settings and arguments are those of the flow's
# own detailed routing script, so these passes are the ones that a single
# run of the router makes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if { ![grt::have_routes] } {
  error "droute_first.tcl: 5_1_grt.odb has no global route"
}
if { ![info exists ::env(DETAILED_ROUTE_END_ITERATION)] || $::env(DETAILED_ROUTE_END_ITERATION) eq "" } {
  error "droute_first.tcl: DETAILED_ROUTE_END_ITERATION is not set"
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_first.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$additional_args -drc_report_iter_step 5

write_db $::env(RESULTS_DIR)/5_2_route_first.odb
