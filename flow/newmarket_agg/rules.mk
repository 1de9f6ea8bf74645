# newmarket_agg flow targets

AGG_TOP_DIR := flow/newmarket_agg
AGG_TOP_WORK := $(CURDIR)/build/flow/newmarket_agg
AGG_TOP_RESULTS := $(AGG_TOP_WORK)/results/asap7/newmarket_agg/base
AGG_TOP_REPORTS := $(AGG_TOP_WORK)/reports/asap7/newmarket_agg/base
AGG_TOP_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)

# Partition views from the partition flow, or stand-ins until they exist
AGG_TOP_LANE_ABSTRACT ?= $(CURDIR)/build/flow/agg_lane/views
AGG_TOP_LANE_VIEWS := $(if $(wildcard $(AGG_TOP_LANE_ABSTRACT)/agg_lane.lef),$(AGG_TOP_LANE_ABSTRACT),$(AGG_TOP_WORK)/stub)

# The platform sets its own list, so the flow gets this one on the command line
AGG_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

AGG_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(AGG_TOP_DIR)/config.mk WORK_HOME=$(AGG_TOP_WORK) \
  AGG_LANE_VIEWS=$(AGG_TOP_LANE_VIEWS) NUM_CORES=4 DONT_USE_CELLS='$(AGG_TOP_DONT_USE)'

AGG_TOP_SYNTH_INPUTS := $(wildcard rtl/*.sv) $(wildcard constraints/newmarket_agg*) $(AGG_TOP_DIR)/config.mk \
  $(AGG_TOP_WORK)/newmarket_agg_flow.sdc $(AGG_TOP_LANE_VIEWS)/agg_lane.lef

.PHONY: synth-newmarket_agg floorplan-newmarket_agg place-newmarket_agg \
  timing-newmarket_agg image-newmarket_agg cts-newmarket_agg route-newmarket_agg \
  final-newmarket_agg clean-newmarket_agg

# Run-time files
$(AGG_TOP_WORK)/newmarket_agg_flow.sdc:
	mkdir -p $(AGG_TOP_WORK)
	echo "source $(CURDIR)/constraints/newmarket_agg_hs.sdc" > $@

$(AGG_TOP_WORK)/stub/agg_lane.lef: $(AGG_TOP_DIR)/stub_abstract.py
	$(AGG_TOP_PYTHON) $< $(AGG_TOP_WORK)/stub

# Synthesis
$(AGG_TOP_RESULTS)/1_synth.odb: $(AGG_TOP_SYNTH_INPUTS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	$(AGG_TOP_ORFS) synth
	$(AGG_TOP_PYTHON) $(AGG_TOP_DIR)/floorplan.py --stat $(AGG_TOP_REPORTS)/synth_stat.txt --count

synth-newmarket_agg: $(AGG_TOP_RESULTS)/1_synth.odb

# Floorplan
$(AGG_TOP_WORK)/floorplan.mk: $(AGG_TOP_RESULTS)/1_synth.odb $(AGG_TOP_DIR)/floorplan.py
	$(AGG_TOP_PYTHON) $(AGG_TOP_DIR)/floorplan.py --stat $(AGG_TOP_REPORTS)/synth_stat.txt \
	  --lane-lef $(AGG_TOP_LANE_VIEWS)/agg_lane.lef --sram-lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --out $(AGG_TOP_WORK)

$(AGG_TOP_RESULTS)/2_floorplan.odb: $(AGG_TOP_WORK)/floorplan.mk \
  $(addprefix $(AGG_TOP_DIR)/,floorplan.tcl plan.tcl pins.tcl macros.tcl pdn.tcl scan_top.tcl)
	$(AGG_TOP_ORFS) do-floorplan

floorplan-newmarket_agg: $(AGG_TOP_RESULTS)/2_floorplan.odb

# Placement
$(AGG_TOP_RESULTS)/3_place.odb: $(AGG_TOP_RESULTS)/2_floorplan.odb \
  $(addprefix $(AGG_TOP_DIR)/,place.tcl resize.tcl plan.tcl scan_top.tcl)
	$(AGG_TOP_ORFS) do-place

# Timing at SS in HS and LS, and a picture of the placed layout
$(AGG_TOP_REPORTS)/timing_3_place_%.txt: $(AGG_TOP_RESULTS)/3_place.odb $(AGG_TOP_DIR)/report_timing.tcl \
  $(wildcard constraints/newmarket_agg*)
	TOP_TIMING_MODE=$* $(AGG_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place_$*

timing-newmarket_agg: $(AGG_TOP_REPORTS)/timing_3_place_hs.txt $(AGG_TOP_REPORTS)/timing_3_place_ls.txt

runs/newmarket_agg_place.png: $(AGG_TOP_RESULTS)/3_place.odb $(AGG_TOP_DIR)/image.tcl
	mkdir -p runs
	cd $(CURDIR) && AGG_TOP_WORK=$(AGG_TOP_WORK) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui $(AGG_TOP_DIR)/image.tcl

image-newmarket_agg: runs/newmarket_agg_place.png

place-newmarket_agg: $(AGG_TOP_RESULTS)/3_place.odb timing-newmarket_agg image-newmarket_agg

# Later stages, not yet run at this level
cts-newmarket_agg: $(AGG_TOP_RESULTS)/3_place.odb
	$(AGG_TOP_ORFS) cts

route-newmarket_agg: cts-newmarket_agg
	$(AGG_TOP_ORFS) route

final-newmarket_agg: route-newmarket_agg
	$(AGG_TOP_ORFS) finish

clean-newmarket_agg:
	rm -rf $(AGG_TOP_WORK)/results $(AGG_TOP_WORK)/logs $(AGG_TOP_WORK)/objects $(AGG_TOP_WORK)/reports \
	  $(AGG_TOP_WORK)/floorplan.mk $(AGG_TOP_WORK)/floorplan.tcl
