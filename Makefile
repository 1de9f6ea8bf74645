# Newmarket-AGG

PROJECT_ROOT := $(CURDIR)
ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

PYTHON ?= python3
NUM_CORES ?= 4
STAGE = $(PROJECT_ROOT)/flow/common/stage.sh
VERDICT = $(PROJECT_ROOT)/flow/common/verdict.sh

.PHONY: help
help:
	@echo "Lane partition (agg_lane):"
	@echo "  make synth-agg_lane      synthesis and cell count"
	@echo "  make floorplan-agg_lane  outline, macros, pins, power grid, scan swap"
	@echo "  make place-agg_lane      global placement, scan stitch and checks (CI)"
	@echo "  make dplace-agg_lane     detailed placement, checks and timing in hs and ls"
	@echo "  make abstract-agg_lane   LEF and Liberty views for the top"
	@echo "  make clean-agg_lane      remove the lane's build folder"
	@echo "  make ci                  what continuous integration runs"

# ==============================================================================
# Lane partition

include flow/agg_lane/sources.mk

LANE_FLOW = $(PROJECT_ROOT)/flow/agg_lane
LANE_WORK = $(PROJECT_ROOT)/build/flow/agg_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/agg_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/agg_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/agg_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps
LANE_VIEWS = $(LANE_WORK)/views
LANE_MODES = hs ls shift
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=$(NUM_CORES)

# Run a checking script in the flow's environment: $(call lane_run,SCRIPT,LOG STEM,SETTINGS)
lane_run = $(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null

# Check a database in every mode: $(call lane_checks,STAGE,ODB)
lane_checks = $(foreach mode,$(LANE_MODES), \
  echo "$(1): checking mode $(mode)" && \
  $(call lane_run,check_place.tcl,check_$(1)_$(mode), \
    CHECK_ODB=$(2) CHECK_MODE=$(mode) CHECK_MODES="$(LANE_MODES)" \
    CHECK_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(mode).sdc \
    CHECK_REPORT=$(LANE_REPORTS)/check_$(1)_$(mode).rpt) &&)

LANE_SYNTH_INPUTS = $(LANE_RTL) $(LANE_CONSTRAINTS) $(LANE_FLOW)/config.mk \
                    $(LANE_FLOW)/sources.mk $(LANE_FLOW)/flow.sdc \
                    $(PROJECT_ROOT)/flow/common/cell_count.py
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth $(LANE_FLOW)/layout.mk $(LANE_FLOW)/floorplan.py $(LANE_FLOW)/pins.tcl \
                        $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/scan_swap.tcl \
                        $(PROJECT_ROOT)/flow/common/scan.tcl $(PROJECT_ROOT)/flow/common/check_grid.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/floorplan $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/connect_supplies.tcl \
                    $(PROJECT_ROOT)/flow/common/check_place.tcl $(VERDICT)
LANE_DPLACE_INPUTS = $(LANE_STAMPS)/place $(PROJECT_ROOT)/flow/common/place_timing.tcl
LANE_ABSTRACT_INPUTS = $(LANE_STAMPS)/dplace $(PROJECT_ROOT)/flow/common/abstract.tcl

.PHONY: synth-agg_lane
synth-agg_lane:
	@$(STAGE) synth-agg_lane $(LANE_STAMPS)/synth $(LANE_REPORTS)/cell_count.rpt $(LANE_SYNTH_INPUTS) -- \
	  bash -c '$(LANE_ORFS) clean_synth && $(LANE_ORFS) synth && \
	    $(PYTHON) flow/common/cell_count.py $(LANE_REPORTS)/synth_stat.txt --report $(LANE_REPORTS)/cell_count.rpt'

.PHONY: floorplan-agg_lane
floorplan-agg_lane: synth-agg_lane
	@$(STAGE) floorplan-agg_lane $(LANE_STAMPS)/floorplan $(LANE_REPORTS)/check_floorplan_grid.rpt $(LANE_FLOORPLAN_INPUTS) -- \
	  bash -c 'rm -f $(LANE_REPORTS)/check_floorplan_grid.rpt && \
	    $(PYTHON) $(LANE_FLOW)/floorplan.py --stat $(LANE_REPORTS)/synth_stat.txt \
	      --netlist $(LANE_RESULTS)/1_2_yosys.v --platform $(FLOW_HOME)/platforms/asap7 \
	      --out $(LANE_WORK)/floorplan $(LANE_FLOORPLAN_ARGS) && \
	    $(LANE_ORFS) do-floorplan && \
	    echo "floorplan-agg_lane: checking the power grid" && \
	    $(call lane_run,check_grid.tcl,check_floorplan_grid, \
	      CHECK_GRID_ODB=$(LANE_RESULTS)/2_floorplan.odb CHECK_FIXED_ONLY=1 \
	      CHECK_REPORT=$(LANE_REPORTS)/check_floorplan_grid.rpt); \
	    $(VERDICT) floorplan-agg_lane -- $(LANE_REPORTS)/check_floorplan_grid.rpt'

.PHONY: place-agg_lane
place-agg_lane: floorplan-agg_lane
	@$(STAGE) place-agg_lane $(LANE_STAMPS)/place $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_PLACE_INPUTS) -- \
	  bash -c 'rm -f $(LANE_REPORTS)/check_place_*.rpt && \
	    $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	    $(call lane_checks,place,$(LANE_RESULTS)/3_3_place_gp.odb) true; \
	    $(VERDICT) place-agg_lane $(foreach mode,$(LANE_MODES),$(LANE_LOGS)/check_place_$(mode).log) -- \
	      $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/check_place_$(mode).rpt) || \
	      { rm -f $(LANE_RESULTS)/3_3_place_gp.odb; exit 1; }'

.PHONY: dplace-agg_lane
dplace-agg_lane: place-agg_lane
	@$(STAGE) dplace-agg_lane $(LANE_STAMPS)/dplace $(LANE_RESULTS)/3_place.odb $(LANE_DPLACE_INPUTS) -- \
	  bash -c 'rm -f $(LANE_REPORTS)/check_dplace_*.rpt $(LANE_REPORTS)/timing_place_*.rpt && \
	    $(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    $(call lane_checks,dplace,$(LANE_RESULTS)/3_place.odb) \
	    echo "dplace-agg_lane: checking the power grid" && \
	    $(call lane_run,check_grid.tcl,check_dplace_grid, \
	      CHECK_GRID_ODB=$(LANE_RESULTS)/3_place.odb CHECK_REPORT=$(LANE_REPORTS)/check_dplace_grid.rpt) && \
	    $(foreach mode,hs ls, \
	      echo "dplace-agg_lane: timing in $(mode)" && \
	      $(call lane_run,place_timing.tcl,timing_place_$(mode), \
	        TIMING_ODB=$(LANE_RESULTS)/3_place.odb TIMING_MODE=$(mode) \
	        TIMING_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(mode).sdc \
	        TIMING_REPORT=$(LANE_REPORTS)/timing_place_$(mode).rpt) && \
	      head -1 $(LANE_REPORTS)/timing_place_$(mode).rpt &&) true; \
	    $(VERDICT) dplace-agg_lane $(foreach mode,$(LANE_MODES),$(LANE_LOGS)/check_dplace_$(mode).log) -- \
	      $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/check_dplace_$(mode).rpt) \
	      $(LANE_REPORTS)/check_dplace_grid.rpt || \
	      { rm -f $(LANE_RESULTS)/3_place.odb; exit 1; }'

.PHONY: abstract-agg_lane
abstract-agg_lane: dplace-agg_lane
	@$(STAGE) abstract-agg_lane $(LANE_STAMPS)/abstract $(LANE_VIEWS)/agg_lane_hs_fast.lib $(LANE_ABSTRACT_INPUTS) -- \
	  bash -c 'rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS) && \
	    $(foreach mode,$(LANE_MODES),$(foreach corner,slow fast, \
	      echo "abstract-agg_lane: $(mode) $(corner)" && \
	      $(call lane_run,abstract.tcl,abstract_$(mode)_$(corner), \
	        ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_MODE=$(mode) ABSTRACT_CORNER=$(corner) \
	        ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(mode).sdc \
	        ABSTRACT_LIB=$(LANE_VIEWS)/agg_lane_$(mode)_$(corner).lib \
	        ABSTRACT_LEF=$(if $(filter hs-slow,$(mode)-$(corner)),$(LANE_VIEWS)/agg_lane.lef)) &&)) \
	    ls -l $(LANE_VIEWS)'

.PHONY: clean-agg_lane
clean-agg_lane:
	rm -rf $(LANE_WORK)

# ==============================================================================
# Top level

-include flow/newmarket_agg/rules.mk

# ==============================================================================
# Own checks and continuous integration

include tests/rules.mk
-include scripts/rules.mk
include ci.mk
