# agg_lane layout settings

# Floorplan
#
# floorplan.py writes the outline and macro placement from the synthesized
# area into the build folder.
LANE_GENERATED = $(WORK_HOME)/floorplan
-include $(LANE_GENERATED)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(LANE_GENERATED)/macros.tcl

# Cut rows 1 um from the macros, so that the hold room beside their pins keeps
# its rows
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export IO_CONSTRAINTS = $(LANE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/connect_supplies.tcl
export SCAN_REPORT = $(WORK_HOME)/reports/asap7/agg_lane/base/scan_chains.rpt
