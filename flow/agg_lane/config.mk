# agg_lane ORFS configuration

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)

export DESIGN_NAME = agg_lane
export DESIGN_NICKNAME = agg_lane
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/agg_lane

# Sources
include $(LANE_FLOW_DIR)/sources.mk
export VERILOG_FILES ?= $(LANE_RTL)
export SDC_FILE = $(LANE_FLOW_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis
#
# Synthesis maps for the slow corner at the HS core period. Flops must map to DFFHQN, which has a
# scan twin (SDFH), so DFFHQx4 is barred. The platform assigns
# DONT_USE_CELLS after this file is read, hence the override.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# SRAMs as black boxes
PLATFORM_ROOT = $(FLOW_HOME)/platforms/asap7
LANE_MACROS = fakeram7_64x21 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_ROOT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_ROOT)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan and placement, then the stages after placement
include $(LANE_FLOW_DIR)/layout.mk
include $(LANE_FLOW_DIR)/backend.mk
