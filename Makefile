# Newmarket-AGG

PROJECT_ROOT := $(CURDIR)
ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

PYTHON ?= python3

# Thread counts are fixed, since the stages hash their commands and the
# placers' results depend on the count
LANE_THREADS = 8
SIGNOFF_THREADS = 6
STAGE = $(PROJECT_ROOT)/flow/common/stage.sh
VERDICT = $(PROJECT_ROOT)/flow/common/verdict.sh

.PHONY: help
help:
	@echo "Lane partition (agg_lane):"
	@echo "  make synth-agg_lane      synthesis and cell count"
	@echo "  make floorplan-agg_lane  outline, macros, pins, power grid, scan swap"
	@echo "  make place-agg_lane      global placement, scan stitch and checks (CI)"
	@echo "  make dplace-agg_lane     detailed placement, checks and timing in hs and ls"
	@echo "  make abstract-agg_lane   early LEF and Liberty views from the placed database"
	@echo "  make cts-agg_lane        clock tree, timing repair, clock and timing reports"
	@echo "  make route-agg_lane      global route, then detailed route once it is clean and nearly met"
	@echo "  make final-agg_lane      fill, final report, GDS and extracted timing"
	@echo "  make views-agg_lane      LEF and Liberty views of the final layout for the top, and the lane clock insertion"
	@echo "  make image-agg_lane      picture of the final layout in runs/agg_lane.png"
	@echo "  make signoff-agg_lane    full sign-off run of the final layout"
	@echo "  make clean-agg_lane      remove the lane's build folder"
	@echo "Top level (newmarket_agg): synth-, floorplan-, place-, cts-, route-, final-, image-final- and signoff-newmarket_agg"
	@echo "  make signoff             both levels to GDS, sign-off of each and the own checks"
	@echo "  make pin-order-newmarket_agg  pin-order tables of the top's final layout into the integration guide"
	@echo "  make check-own           own checks of the final layouts (scan, flat timing, clocks, Vt, four-state, switches, floorplan, n-well taps)"
	@echo "  make handoff             hand-off views of both levels from the last sign-off in build/handoff (HANDOFF_BUILD=folder to read another)"
	@echo "  make check-handoff       read the hand-off's Liberty and LEF views back against each level's netlist"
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
LANE_EARLY_VIEWS = $(LANE_WORK)/views_placed
LANE_MODES = hs ls shift
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS)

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
# Keep the outline of RTL freeze, which the top's floorplan and the
# partition's sign-off goal hold
LANE_FLOORPLAN_ARGS = --outline 88.776 88.83
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth $(LANE_FLOW)/layout.mk $(LANE_FLOW)/floorplan.py $(LANE_FLOW)/pins.tcl \
                        $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/scan_swap.tcl \
                        $(PROJECT_ROOT)/flow/common/scan.tcl $(PROJECT_ROOT)/flow/common/check_grid.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/floorplan $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/connect_supplies.tcl \
                    $(PROJECT_ROOT)/flow/common/check_place.tcl $(VERDICT)
LANE_DPLACE_INPUTS = $(LANE_STAMPS)/place $(PROJECT_ROOT)/flow/common/place_timing.tcl
LANE_ABSTRACT_INPUTS = $(LANE_STAMPS)/dplace $(PROJECT_ROOT)/flow/common/abstract.tcl
LANE_TIMING_INPUTS = $(PROJECT_ROOT)/flow/common/stage_timing.tcl $(PROJECT_ROOT)/flow/common/gate.py
LANE_CTS_INPUTS = $(LANE_STAMPS)/dplace $(LANE_FLOW)/backend.mk $(LANE_FLOW)/pre_cts.tcl $(LANE_FLOW)/post_cts.tcl \
                  $(LANE_FLOW)/flow.sdc $(PROJECT_ROOT)/flow/common/sram_clocks.tcl $(LANE_TIMING_INPUTS)
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/cts $(LANE_FLOW)/backend.mk $(LANE_FLOW)/post_grt.tcl \
                    $(PROJECT_ROOT)/flow/common/gate.py $(PROJECT_ROOT)/flow/common/route_count.py
LANE_FINAL_INPUTS = $(LANE_STAMPS)/route $(LANE_FLOW)/backend.mk $(LANE_TIMING_INPUTS) \
                    $(PROJECT_ROOT)/flow/common/final_count.py
LANE_VIEWS_INPUTS = $(LANE_STAMPS)/final $(PROJECT_ROOT)/flow/common/abstract.tcl \
                    $(PROJECT_ROOT)/flow/common/lane_insertion.tcl $(LANE_CONSTRAINTS)
LANE_SIGNOFF_INPUTS = $(LANE_STAMPS)/final $(wildcard $(PROJECT_ROOT)/signoff/agg_lane*.toml) $(PROJECT_ROOT)/signoff/pending

# Time a database in one mode at one corner: $(call lane_timing,STAGE,ODB,MODE,CORNER,SPEF)
lane_timing = echo "$(1): timing in $(3) at $(4)" && \
  $(call lane_run,stage_timing.tcl,timing_$(1)_$(3)_$(4), \
    TIMING_ODB=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_SPEF=$(5) \
    TIMING_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(3).sdc \
    TIMING_REPORT=$(LANE_REPORTS)/timing_$(1)_$(3)_$(4).rpt) && \
  head -1 $(LANE_REPORTS)/timing_$(1)_$(3)_$(4).rpt &&

# The clock budgets from the partition pins, in ps: lane insertion and skew, core insertion
LANE_CLOCK_RULES = $(foreach clock,rx_clk_lane ref_clk_lane, \
                     --rule "clock $(clock) |insertion_max_ps<=350" --rule "clock $(clock) |skew_ps<=80") \
                   --rule "clock core_clk |insertion_max_ps<=200"

# Detailed routing starts from a global route without overflow (global_route
# stops otherwise) and with slack within these bounds, in ps. Setup tends to
# improve once the wires are real, and the ECO stage takes the last hold misses.
LANE_NEARLY_MET_PS = -20
LANE_NEARLY_MET_HOLD_PS = -5

# Final timing: every mode at the slow and fast corners, and HS at the typical
# corner, where the clock-pin slew is judged
LANE_FINAL_TIMING = $(foreach mode,$(LANE_MODES),$(mode)_slow $(mode)_fast) hs_typical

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
	@$(STAGE) abstract-agg_lane $(LANE_STAMPS)/abstract $(LANE_EARLY_VIEWS)/agg_lane_hs_fast.lib $(LANE_ABSTRACT_INPUTS) -- \
	  bash -c 'rm -rf $(LANE_EARLY_VIEWS) && mkdir -p $(LANE_EARLY_VIEWS) && \
	    $(foreach mode,$(LANE_MODES),$(foreach corner,slow fast, \
	      echo "abstract-agg_lane: $(mode) $(corner)" && \
	      $(call lane_run,abstract.tcl,abstract_$(mode)_$(corner), \
	        ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_MODE=$(mode) ABSTRACT_CORNER=$(corner) \
	        ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(mode).sdc \
	        ABSTRACT_LIB=$(LANE_EARLY_VIEWS)/agg_lane_$(mode)_$(corner).lib \
	        ABSTRACT_LEF=$(if $(filter hs-slow,$(mode)-$(corner)),$(LANE_EARLY_VIEWS)/agg_lane.lef)) &&)) \
	    ls -l $(LANE_EARLY_VIEWS)'

.PHONY: cts-agg_lane
cts-agg_lane: dplace-agg_lane
	@$(STAGE) cts-agg_lane $(LANE_STAMPS)/cts $(LANE_RESULTS)/4_cts.odb $(LANE_CTS_INPUTS) -- \
	  bash -c 'rm -f $(LANE_RESULTS)/4_*.odb $(LANE_REPORTS)/timing_cts_*.rpt $(LANE_REPORTS)/gate_cts.rpt && \
	    $(LANE_ORFS) do-4_1_cts do-4_cts && \
	    $(foreach mode,$(LANE_MODES),$(foreach corner,slow fast, \
	      $(call lane_timing,cts,$(LANE_RESULTS)/4_cts.odb,$(mode),$(corner)))) \
	    $(PYTHON) flow/common/gate.py --report $(LANE_REPORTS)/gate_cts.rpt $(LANE_CLOCK_RULES) \
	      $(foreach mode,hs ls,$(LANE_REPORTS)/timing_cts_$(mode)_slow.rpt); \
	    $(VERDICT) cts-agg_lane -- $(LANE_REPORTS)/gate_cts.rpt || \
	      { rm -f $(LANE_RESULTS)/4_cts.odb; exit 1; }'

.PHONY: route-agg_lane
route-agg_lane: cts-agg_lane
	@$(STAGE) route-agg_lane $(LANE_STAMPS)/route $(LANE_RESULTS)/5_route.odb $(LANE_ROUTE_INPUTS) -- \
	  bash -c 'rm -f $(LANE_RESULTS)/5_*.odb $(LANE_REPORTS)/grt_timing.rpt $(LANE_REPORTS)/gate_*route.rpt && \
	    $(LANE_ORFS) do-5_1_grt && \
	    echo "route-agg_lane: checking global route before detailed route" && \
	    $(PYTHON) flow/common/gate.py --report $(LANE_REPORTS)/gate_global_route.rpt \
	      --rule "summary|wns_ps>=$(LANE_NEARLY_MET_PS)" --rule "summary|hold_ps>=$(LANE_NEARLY_MET_HOLD_PS)" \
	      $(LANE_REPORTS)/grt_timing.rpt && \
	    $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(PYTHON) flow/common/route_count.py $(LANE_LOGS)/5_2_route.log \
	      --report $(LANE_REPORTS)/gate_detail_route.rpt; \
	    $(VERDICT) route-agg_lane -- $(LANE_REPORTS)/gate_global_route.rpt $(LANE_REPORTS)/gate_detail_route.rpt'

.PHONY: final-agg_lane
final-agg_lane: route-agg_lane
	@$(STAGE) final-agg_lane $(LANE_STAMPS)/final $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_INPUTS) -- \
	  bash -c 'rm -f $(LANE_RESULTS)/6_* $(LANE_REPORTS)/timing_final_*.rpt $(LANE_REPORTS)/gate_final_*.rpt && \
	    $(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	    $(foreach run,$(LANE_FINAL_TIMING), \
	      $(call lane_timing,final,$(LANE_RESULTS)/6_final.odb,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(LANE_RESULTS)/6_final.spef)) \
	    echo "final-agg_lane: judging slack, clock budgets and clock-pin slew"; \
	    $(PYTHON) flow/common/gate.py --report $(LANE_REPORTS)/gate_final_slack.rpt \
	      --rule "summary|wns_ps>=0" --rule "summary|hold_ps>=0" \
	      $(foreach run,$(LANE_FINAL_TIMING),$(LANE_REPORTS)/timing_final_$(run).rpt); \
	    $(PYTHON) flow/common/gate.py --report $(LANE_REPORTS)/gate_final_clocks.rpt $(LANE_CLOCK_RULES) \
	      $(foreach mode,hs ls,$(LANE_REPORTS)/timing_final_$(mode)_slow.rpt); \
	    $(PYTHON) flow/common/gate.py --report $(LANE_REPORTS)/gate_final_slew.rpt \
	      --rule "clock_slew|worst_ps<=60" $(LANE_REPORTS)/timing_final_hs_typical.rpt; \
	    $(PYTHON) flow/common/final_count.py $(LANE_RESULTS)/6_final.v \
	      --figures $(LANE_REPORTS)/final_count.rpt --report $(LANE_REPORTS)/gate_final_count.rpt; \
	    $(VERDICT) final-agg_lane -- $(LANE_REPORTS)/gate_final_slack.rpt \
	      $(LANE_REPORTS)/gate_final_clocks.rpt $(LANE_REPORTS)/gate_final_slew.rpt \
	      $(LANE_REPORTS)/gate_final_count.rpt'

.PHONY: views-agg_lane
views-agg_lane: final-agg_lane
	@$(STAGE) views-agg_lane $(LANE_STAMPS)/views $(LANE_VIEWS)/agg_lane_hs_fast.lib $(LANE_VIEWS_INPUTS) -- \
	  bash -c 'rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS) && \
	    $(foreach mode,$(LANE_MODES),$(foreach corner,slow typical fast, \
	      echo "views-agg_lane: $(mode) $(corner)" && \
	      $(call lane_run,abstract.tcl,views_$(mode)_$(corner), \
	        ABSTRACT_ODB=$(LANE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(LANE_RESULTS)/6_final.spef \
	        ABSTRACT_MODE=$(mode) ABSTRACT_CORNER=$(corner) \
	        ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/agg_lane_$(mode).sdc \
	        ABSTRACT_LIB=$(LANE_VIEWS)/agg_lane_$(mode)_$(corner).lib \
	        ABSTRACT_LEF=$(if $(filter hs-slow,$(mode)-$(corner)),$(LANE_VIEWS)/agg_lane.lef)) &&)) \
	    $(foreach corner,slow typical fast, \
	      echo "views-agg_lane: lane clock insertion at $(corner)" && \
	      $(call lane_run,lane_insertion.tcl,views_insertion_$(corner), \
	        INSERTION_ODB=$(LANE_RESULTS)/6_final.odb INSERTION_SPEF=$(LANE_RESULTS)/6_final.spef \
	        INSERTION_CORNER=$(corner) INSERTION_SDC=$(PROJECT_ROOT)/constraints/agg_lane_hs.sdc \
	        INSERTION_FILE=$(LANE_VIEWS)/agg_lane_insertion_$(corner).tcl) && \
	      tail -1 $(LANE_VIEWS)/agg_lane_insertion_$(corner).tcl &&) \
	    ls -l $(LANE_VIEWS) && \
	    test $$(ls $(LANE_VIEWS)/*.lib | wc -l) -eq 9 -a -s $(LANE_VIEWS)/agg_lane.lef && \
	    test $$(ls $(LANE_VIEWS)/agg_lane_insertion_*.tcl | wc -l) -eq 3'

.PHONY: image-agg_lane
image-agg_lane: final-agg_lane
	@echo "image-agg_lane: picture of the final layout"
	@IMAGE_ODB=$(LANE_RESULTS)/6_final.odb IMAGE_FILE=$(PROJECT_ROOT)/runs/agg_lane.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui $(LANE_FLOW)/image.tcl

.PHONY: signoff-agg_lane
signoff-agg_lane: final-agg_lane
	@$(STAGE) signoff-agg_lane $(LANE_STAMPS)/signoff $(PROJECT_ROOT)/build/signoff/agg_lane/report.json \
	  $(LANE_SIGNOFF_INPUTS) -- signoff run signoff/agg_lane.toml -j $(SIGNOFF_THREADS)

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
include signoff.mk
include flow/handoff.mk
