# newmarket_agg top level

export PLATFORM = asap7
export DESIGN_NAME = newmarket_agg
export DESIGN_NICKNAME = newmarket_agg

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_WORK_HOME ?= $(TOP_ROOT)/build/flow/newmarket_agg

# Partition views, which rules.mk names
export AGG_LANE_VIEWS ?= $(TOP_WORK_HOME)/stub
export AGG_LANE_LEF = $(AGG_LANE_VIEWS)/agg_lane.lef
export AGG_LANE_SLOW_LIB = $(AGG_LANE_VIEWS)/agg_lane_hs_slow.lib
export AGG_LANE_FAST_LIB = $(AGG_LANE_VIEWS)/agg_lane_hs_fast.lib

# RTL, with the partition and the SRAMs as black boxes
TOP_SHARED_RTL = agg_pkg clock_gate clock_mux_glitch_free clock_mux_test reset_sync sync_bit \
  mem_out_sched_256x32 mem_dual_128x64
export VERILOG_FILES = $(foreach name,$(TOP_SHARED_RTL),$(TOP_ROOT)/rtl/$(name).sv) \
  $(TOP_ROOT)/rtl/newmarket_agg.sv \
  $(filter-out %/agg_pkg.sv %/agg_lane.sv,$(wildcard $(TOP_ROOT)/rtl/agg_*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock adder map builds ripple carries, so clear it and the counters get prefix adders
export ADDER_MAP_FILE :=

# Constraints. The flow times HS, and its run-time SDC sources the committed one.
export SDC_FILE = $(TOP_WORK_HOME)/newmarket_agg_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
export TOP_SDC_DIR = $(TOP_ROOT)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners, WC for synthesis and slow and fast for repair
export CORNER = WC
export CORNERS = slow fast
TOP_MACRO_NAMES = fakeram7_256x32 fakeregfile_128x64
TOP_MACRO_LIBS = $(foreach name,$(TOP_MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(TOP_MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(AGG_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(AGG_LANE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(AGG_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(AGG_LANE_FAST_LIB)

# Floorplan from floorplan.py, which runs after synthesis
-include $(TOP_WORK_HOME)/floorplan.mk
export TOP_FLOORPLAN_PLAN = $(TOP_WORK_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Signals on M2 to M7, with M8 and M9 left to the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# Clock tree and later stages
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
AGG_LANE_GDS ?= $(TOP_ROOT)/build/flow/agg_lane/results/asap7/agg_lane/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(AGG_LANE_GDS))
