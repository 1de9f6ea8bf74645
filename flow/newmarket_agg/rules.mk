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
  timing-newmarket_agg image-newmarket_agg cts-newmarket_agg grt-newmarket_agg droute-newmarket_agg route-newmarket_agg \
  final-newmarket_agg clean-newmarket_agg \
  lane-views-newmarket_agg image-final-newmarket_agg signoff-newmarket_agg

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

# Later stages
#
# Each stage hashes its inputs (flow/common/stage.sh) and runs again only when
# their content changes. The stages read settings from backend.mk, which
# includes config.mk, so that nothing here reruns synthesis or placement.
# The partition's views are copied into the build folder once they are
# complete, since the partition flow rewrites its folder in place.
AGG_TOP_BACKEND = $(AGG_TOP_DIR)/backend.mk
AGG_TOP_VIEWS := $(AGG_TOP_WORK)/lane_views
AGG_TOP_STAMPS := $(AGG_TOP_WORK)/stamps
AGG_TOP_LOGS := $(AGG_TOP_WORK)/logs/asap7/newmarket_agg/base
AGG_TOP_BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(AGG_TOP_BACKEND) WORK_HOME=$(AGG_TOP_WORK) \
  AGG_LANE_VIEWS=$(AGG_TOP_VIEWS) NUM_CORES=4 DONT_USE_CELLS="$(AGG_TOP_DONT_USE)"
AGG_TOP_MODES = hs ls shift
AGG_TOP_LANE_FILES = agg_lane.lef $(foreach mode,$(AGG_TOP_MODES),$(foreach corner,slow fast,agg_lane_$(mode)_$(corner).lib))

# Run a timing report: $(call agg_top_timing,STAGE,ODB,MODE,CORNER,SPEF[,FLOW SETTINGS])
agg_top_timing = echo "$(1): timing in $(3) at $(4)" && \
  $(AGG_TOP_BACKEND_ORFS) $(6) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/stage_timing.tcl \
    RUN_LOG_NAME_STEM=timing_$(1)_$(3)_$(4) TIMING_ODB=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) \
    TIMING_SPEF=$(5) TIMING_REPORT=$(AGG_TOP_REPORTS)/timing_$(1)_$(3)_$(4).rpt > /dev/null && \
  head -6 $(AGG_TOP_REPORTS)/timing_$(1)_$(3)_$(4).rpt &&

# Core clock budgets in ps, from the glitch-free mux output, flat across
# both levels: the partitions' registers count as flops of the tree
AGG_TOP_CLOCK_RULES = --rule "core_tree insertion_min_ps|insertion_max_ps<=600" --rule "core_tree insertion_min_ps|skew_ps<=100"

# Detailed routing starts from a global route without overflow (global_route
# stops otherwise) and with slack within these bounds, in ps
AGG_TOP_NEARLY_MET_PS = -20
AGG_TOP_NEARLY_MET_HOLD_PS = -5

AGG_TOP_CTS_INPUTS = $(AGG_TOP_RESULTS)/3_place.odb $(AGG_TOP_RESULTS)/3_place.sdc \
  $(AGG_TOP_BACKEND) $(AGG_TOP_DIR)/config.mk $(AGG_TOP_DIR)/pre_cts.tcl $(AGG_TOP_DIR)/post_cts.tcl $(AGG_TOP_DIR)/gated_clocks.tcl $(AGG_TOP_DIR)/port_clocks.tcl $(AGG_TOP_DIR)/repair_slow.tcl \
  flow/common/sram_clocks.tcl $(wildcard constraints/newmarket_agg*) \
  $(addprefix $(AGG_TOP_VIEWS)/,$(AGG_TOP_LANE_FILES))
AGG_TOP_GRT_INPUTS = $(AGG_TOP_STAMPS)/cts $(AGG_TOP_DIR)/post_grt.tcl $(AGG_TOP_DIR)/stage_timing.tcl flow/common/gate.py \
  $(AGG_TOP_DIR)/repair_rounds.tcl
AGG_TOP_DROUTE_INPUTS = $(AGG_TOP_STAMPS)/grt $(AGG_TOP_DIR)/droute_first.tcl
AGG_TOP_ROUTE_INPUTS = $(AGG_TOP_STAMPS)/droute $(AGG_TOP_DIR)/droute_rest.tcl $(AGG_TOP_DIR)/post_drt.tcl \
  $(AGG_TOP_DIR)/eco_hold.tcl flow/common/route_count.py
AGG_TOP_FINAL_INPUTS = $(AGG_TOP_STAMPS)/route $(AGG_TOP_DIR)/final_rc.tcl $(AGG_TOP_DIR)/eco_vt.tcl
AGG_TOP_SIGNOFF_INPUTS = $(AGG_TOP_STAMPS)/final $(wildcard signoff/newmarket_agg*.toml) signoff/pending

# Partition views: the partition flow's own once they are newer than its
# final database, else written here from that database
AGG_TOP_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/agg_lane/config.mk WORK_HOME=$(AGG_TOP_WORK)/lane_abstract NUM_CORES=1

lane-views-newmarket_agg:
	@$(AGG_TOP_DIR)/lane_views.sh $(CURDIR)/build/flow/agg_lane $(AGG_TOP_VIEWS) "$(AGG_TOP_LANE_ORFS)"

# Clock tree, with timing repair in the post-tree hook
cts-newmarket_agg: lane-views-newmarket_agg $(AGG_TOP_RESULTS)/3_place.odb
	@$(STAGE) cts-newmarket_agg $(AGG_TOP_STAMPS)/cts $(AGG_TOP_RESULTS)/4_cts.odb $(AGG_TOP_CTS_INPUTS) -- \
	  bash -c 'rm -f $(AGG_TOP_RESULTS)/4_*.odb $(AGG_TOP_REPORTS)/timing_cts_*.rpt && \
	    $(AGG_TOP_BACKEND_ORFS) do-4_1_cts do-4_cts && \
	    echo "cts-newmarket_agg: setup repair at the slow corner alone" && \
	    $(AGG_TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/repair_slow.tcl RUN_LOG_NAME_STEM=4_2_repair_slow \
	      REPAIR_ODB=$(AGG_TOP_RESULTS)/4_cts.odb > /dev/null && \
	    $(call agg_top_timing,cts,$(AGG_TOP_RESULTS)/4_cts.odb,hs,slow) \
	    $(call agg_top_timing,cts,$(AGG_TOP_RESULTS)/4_cts.odb,hs,fast) \
	    $(AGG_TOP_PYTHON) flow/common/gate.py --report $(AGG_TOP_REPORTS)/gate_cts.rpt $(AGG_TOP_CLOCK_RULES) \
	      $(AGG_TOP_REPORTS)/timing_cts_hs_slow.rpt; \
	    $(VERDICT) cts-newmarket_agg -- $(AGG_TOP_REPORTS)/gate_cts.rpt || \
	      echo "cts-newmarket_agg: the clock budgets are missed, see gate_cts.rpt; signoff judges them on the final layout"'

# Global route, then detailed route once it is clean and nearly met. The
# repair after global routing is skipped: its buffers, legalized up to 86 um
# away, overflowed the incremental route (GRT-0232). The entry check times
# setup at the slow corner and hold at the fast one, each in a session of
# its own, since with both corners loaded the gated branches took the slow
# corner's latency at the fast one too (-89 ps of hold that one corner does
# not show). make signoff routes even when the check fails, and goes on to
# the GDS when detailed routing leaves violations, and says so each time, so
# that one pass reaches sign-off and sign-off lists every miss.
AGG_TOP_ROUTE_ANYWAY ?= 0

# Detailed routing is the longest stage (about 5 CPU hours for its first
# pass; 3.4 hours of wall time for all seven passes on 12 threads in the
# first full pass, more than 4.5 hours for ten on 13 threads in the third),
# so it gets more threads than the other stages: 14 of the 15 cores, since
# nothing else of the flow runs then. The count is pinned, since the stage
# hashes its command.
AGG_TOP_ROUTE_THREADS = 14

# Detailed routing runs in two stages, each saving its database, so that
# neither is longer than a working session of the machine (on the machine
# of the eleventh pass the router's first two passes alone took 2 h 25 min).
# The first part (droute_first.tcl) runs the
# router's passes that route every net afresh, up to this pass, numbered
# from 0 as the router prints them. The route stage (droute_rest.tcl)
# reads its database, puts in the delay cells for hold (post_drt.tcl),
# makes one pass that routes the nets without wires and finds the
# violations, and repairs them pass by pass with the router's own schedule
# of costs to its end. That one pass costs as much as a full one (about
# 21 min on 14 threads in the tenth pass) on top of a run in one piece; a
# router started afresh on the routed database would make three.
AGG_TOP_ROUTE_FIRST_LAST_PASS = 1

# Last detailed routing pass, numbered from 0 as the router prints them:
# empty lets the route stage run to the router's own end, as make signoff
# does. A trial can stop earlier; sign-off's routing and drc checks then
# list the violations that remain.
AGG_TOP_ROUTE_LAST_PASS ?=

# Repair rounds between global and detailed routing
#
# Each round (corner:mode:steps) repairs the global-routed top at one corner
# in one mode on global-route parasitics, legalizes the new and resized cells
# with the others locked, and routes the touched nets globally again
# (repair_rounds.tcl). Slew, capacitance, setup and hold at the slow corner
# in HS first; then hold at the fast corner in HS and in shift, where the
# clock-tree stage's repair, which times HS alone, never looked; then the
# slow corner again, since the fast rounds' delay cells see no slow-corner
# setup directly. The margins cover what the first full pass lost between
# placement parasitics and extracted wires (49 ps of setup, 25 ps of hold
# at the slow corner). Hold is mended by delay cells in front of the
# endpoints; at the slow corner repair_timing -hold goes first. A delay
# cell goes in only where slow-corner setup keeps the guard to spare: at the
# slow corner 60 ps of the timer's slack before the cell; at the fast corner
# 20 ps after the cell's cost of 50 ps is taken from the slack that the slow
# round measured. What the fast rounds in HS leave (endpoints with too
# little slow-corner setup slack, the registers behind isp_ready) the last
# slow round mends with delay cells on the branch of the shortest path that
# has the setup slack, about 12 ps each at the fast corner. The rounds write
# 5_1_grt.odb anew, which detailed routing reads, and keep the global route
# as it was in 5_1_grt_unrepaired.odb. A round may name the mode of the
# partition's view as a fourth field. Sign-off times the partitions with
# their HS views in every mode, and on the fifth pass it read -5.2 ps of
# hold at the fast corner in shift at lane scan inputs that the shift round,
# with the shift view, had left met; a second shift round repairs against
# the HS view.
AGG_TOP_REPAIR_ROUNDS = slow:hs:design+setup+hold fast:hs:hold fast:shift:hold fast:shift:hold:hs \
  slow:hs:design+setup+hold
AGG_TOP_REPAIR_SETUP_MARGIN_PS = 25
# Slew is repaired to 40% under the limit. Global-route parasitics read
# 285 to 366 ps on the register port's write-data nets to the four
# partitions (reg_wdata[121] and [124] to [127], about 300 um each), where
# sign-off's extraction of the fourth pass read 350 to 411 ps against the
# 320 ps limit; with no margin the rounds left them as they were.
AGG_TOP_REPAIR_SLEW_MARGIN_PCT = 40
AGG_TOP_REPAIR_HOLD_MARGIN_PS = 15
# Hold on the routed wires (post_drt.tcl, eco_hold.tcl): the route stage
# extracts the wires of the first part of detailed routing and times them
# at the fast corner in each mode in sessions of their own, and every
# endpoint that misses hold, or nearly, gets delay cells in front of its
# pin before the router's repair passes, which route the new nets with the
# rest. The settings are in post_drt.tcl.

agg_top_repair_rounds = cp $(AGG_TOP_RESULTS)/5_1_grt.odb $(AGG_TOP_RESULTS)/5_1_grt_unrepaired.odb && \
  rm -f $(AGG_TOP_REPORTS)/repair_*.rpt $(AGG_TOP_REPORTS)/repair_slow_slack.txt $(AGG_TOP_REPORTS)/repair_fast_left.txt && \
  input=$(AGG_TOP_RESULTS)/5_1_grt_unrepaired.odb && round=0 && \
  for spec in $(AGG_TOP_REPAIR_ROUNDS); do \
    round=$$((round + 1)) && IFS=: read corner mode steps view <<< "$$spec" && \
    output=$(AGG_TOP_RESULTS)/5_1_grt_repair_$$round.odb && \
    echo "grt-newmarket_agg: repair round $$round, $$mode at the $$corner corner: $${steps//+/ }" && \
    run_round() { $(AGG_TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/repair_rounds.tcl \
      RUN_LOG_NAME_STEM=5_1_grt_repair_$$round REPAIR_IN=$$input REPAIR_OUT=$$output \
      REPAIR_MODE=$$mode REPAIR_CORNER=$$corner REPAIR_STEPS="$${steps//+/ }" REPAIR_VIEW_MODE=$${view:-$$mode} \
      REPAIR_SETUP_MARGIN_PS=$(AGG_TOP_REPAIR_SETUP_MARGIN_PS) REPAIR_HOLD_MARGIN_PS=$(AGG_TOP_REPAIR_HOLD_MARGIN_PS) \
      REPAIR_SLEW_MARGIN_PCT=$(AGG_TOP_REPAIR_SLEW_MARGIN_PCT) \
      REPAIR_HOLD_GUARD_PS=$$(test $$corner = slow && echo 60 || echo 20) REPAIR_HOLD_COST_PS=50 \
      REPAIR_FAST_CELL_PS=12 REPAIR_SLACK_FILE=$(AGG_TOP_REPORTS)/repair_slow_slack.txt \
      REPAIR_LEFT_FILE=$(AGG_TOP_REPORTS)/repair_fast_left.txt \
      REPAIR_REPORT=$(AGG_TOP_REPORTS)/repair_$$round.rpt "$$@" > /dev/null; } && \
    { run_round || { grep -q "GRT-022[89]" $(AGG_TOP_LOGS)/5_1_grt_repair_$$round.log && \
      echo "grt-newmarket_agg: round $$round stopped on an edge usage past its limit in the incremental global route (GRT-0228/0229); running it again with every net routed afresh first" && \
      run_round REPAIR_FRESH_ROUTE=1; }; } && \
    sed "s/^/grt-newmarket_agg: /" $(AGG_TOP_REPORTS)/repair_$$round.rpt && \
    input=$$output || exit 1; \
  done && cp $$input $(AGG_TOP_RESULTS)/5_1_grt.odb &&

grt-newmarket_agg: cts-newmarket_agg
	@$(STAGE) grt-newmarket_agg $(AGG_TOP_STAMPS)/grt $(AGG_TOP_RESULTS)/5_1_grt.odb $(AGG_TOP_GRT_INPUTS) -- \
	  bash -c 'rm -f $(AGG_TOP_RESULTS)/5_*.odb $(AGG_TOP_REPORTS)/grt_timing.rpt $(AGG_TOP_REPORTS)/gate_*route.rpt \
	      $(AGG_TOP_REPORTS)/timing_grt_*.rpt $(AGG_TOP_REPORTS)/eco_hold* && \
	    $(AGG_TOP_BACKEND_ORFS) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt && \
	    $(agg_top_repair_rounds) \
	    echo "grt-newmarket_agg: checking global route before detailed route" && \
	    $(call agg_top_timing,grt,$(AGG_TOP_RESULTS)/5_1_grt.odb,hs,slow) \
	    $(call agg_top_timing,grt,$(AGG_TOP_RESULTS)/5_1_grt.odb,hs,fast) \
	    { $(AGG_TOP_PYTHON) flow/common/gate.py --report $(AGG_TOP_REPORTS)/gate_global_route.rpt \
	      --rule "summary|wns_ps>=$(AGG_TOP_NEARLY_MET_PS)" --rule "summary|hold_ps>=$(AGG_TOP_NEARLY_MET_HOLD_PS)" \
	      $(AGG_TOP_REPORTS)/timing_grt_hs_slow.rpt $(AGG_TOP_REPORTS)/timing_grt_hs_fast.rpt || true; } && \
	    test -s $(AGG_TOP_REPORTS)/gate_global_route.rpt'

# The first part of detailed routing, once the entry check passes
droute-newmarket_agg: grt-newmarket_agg
	@$(STAGE) droute-newmarket_agg $(AGG_TOP_STAMPS)/droute $(AGG_TOP_RESULTS)/5_2_route_first.odb $(AGG_TOP_DROUTE_INPUTS) -- \
	  bash -c 'rm -f $(AGG_TOP_RESULTS)/5_2_*.odb $(AGG_TOP_RESULTS)/5_3_*.odb $(AGG_TOP_RESULTS)/5_route.odb \
	      $(AGG_TOP_REPORTS)/gate_detail_route.rpt $(AGG_TOP_REPORTS)/eco_hold* && \
	    { $(VERDICT) droute-newmarket_agg -- $(AGG_TOP_REPORTS)/gate_global_route.rpt || \
	      { test $(AGG_TOP_ROUTE_ANYWAY) = 1 && \
	        echo "droute-newmarket_agg: the entry check failed (gate_global_route.rpt); routing anyway for a full pass"; }; } && \
	    echo "droute-newmarket_agg: detailed routing, passes 0 to $(AGG_TOP_ROUTE_FIRST_LAST_PASS)" && \
	    $(AGG_TOP_BACKEND_ORFS) NUM_CORES=$(AGG_TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/droute_first.tcl \
	      RUN_LOG_NAME_STEM=5_2_route_first DETAILED_ROUTE_END_ITERATION=$(AGG_TOP_ROUTE_FIRST_LAST_PASS) > /dev/null && \
	    grep -h "Number of violations" $(AGG_TOP_LOGS)/5_2_route_first.log | sed "s/^ */droute-newmarket_agg: /"'

agg_top_droute_rest = $(AGG_TOP_BACKEND_ORFS) NUM_CORES=$(AGG_TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/droute_rest.tcl

# The rest of detailed routing, with the delay cells for hold, and fill
#
# With AGG_TOP_ROUTE_STOP_AT set in the environment to a time that date(1)
# reads (for example AGG_TOP_ROUTE_STOP_AT=15:30 make signoff), the router
# stops before a repair pass that would not end by then, saves its database
# and the pass it holds (5_2_route_resume.odb and .txt) and the stage fails;
# the next run of the stage with the same inputs goes on from there, with
# one incremental pass that finds the violations again (about an hour on 14
# threads on the machine of the eleventh pass). The time is read from the
# environment so that it does not change the stage's hash.
AGG_TOP_CHECKPOINT = $(AGG_TOP_RESULTS)/5_2_route_resume
route-newmarket_agg: droute-newmarket_agg
	@$(STAGE) route-newmarket_agg $(AGG_TOP_STAMPS)/route $(AGG_TOP_RESULTS)/5_route.odb $(AGG_TOP_ROUTE_INPUTS) -- \
	  bash -c 'rm -f $(AGG_TOP_RESULTS)/5_2_route.odb $(AGG_TOP_RESULTS)/5_2_route_pre_eco.odb $(AGG_TOP_RESULTS)/5_3_*.odb \
	      $(AGG_TOP_RESULTS)/5_route.odb $(AGG_TOP_REPORTS)/gate_detail_route.rpt && \
	    key=$$(cat $(AGG_TOP_ROUTE_INPUTS) | sha1sum | cut -d" " -f1) && \
	    stop_at=$$(test -z "$$AGG_TOP_ROUTE_STOP_AT" || date -d "$$AGG_TOP_ROUTE_STOP_AT" +%s) && \
	    droute_rest() { $(agg_top_droute_rest) RUN_LOG_NAME_STEM=5_2_route DROUTE_OUT=5_2_route.odb \
	      DROUTE_LAST_PASS=$(AGG_TOP_ROUTE_LAST_PASS) DROUTE_STOP_AT=$$stop_at DROUTE_CHECKPOINT=$(AGG_TOP_CHECKPOINT).odb \
	      DROUTE_CHECKPOINT_KEY=$$key "$$@" > /dev/null; } && \
	    if read saved_key saved_pass saved_violations 2> /dev/null < $(AGG_TOP_CHECKPOINT).txt && \
	      test "$$saved_key" = "$$key" && test -s $(AGG_TOP_CHECKPOINT).odb; then \
	      echo "route-newmarket_agg: going on from the database saved after pass $$saved_pass ($$saved_violations violations)" && \
	      { test ! -f $(AGG_TOP_LOGS)/5_2_route.log || mv -f $(AGG_TOP_LOGS)/5_2_route.log $(AGG_TOP_LOGS)/5_2_route_to_pass_$$saved_pass.log; } && \
	      droute_rest DROUTE_IN=5_2_route_resume.odb DROUTE_FIRST_LAST_PASS=$$saved_pass DROUTE_ECO_HOLD=0; \
	    else \
	      rm -f $(AGG_TOP_CHECKPOINT).odb $(AGG_TOP_CHECKPOINT).txt $(AGG_TOP_LOGS)/5_2_route_to_pass_*.log $(AGG_TOP_REPORTS)/eco_hold* && \
	      droute_rest DROUTE_IN=5_2_route_first.odb DROUTE_FIRST_LAST_PASS=$(AGG_TOP_ROUTE_FIRST_LAST_PASS) DROUTE_ECO_HOLD=1; route_status=$$?; \
	      sed -n "s/^post_drt: /route-newmarket_agg: /p" $(AGG_TOP_LOGS)/5_2_route.log; \
	      if test $$route_status -ne 0 && test -f $(AGG_TOP_REPORTS)/eco_hold_worse.txt; then \
	        echo "route-newmarket_agg: the delay cells failed ($$(cat $(AGG_TOP_REPORTS)/eco_hold_worse.txt)); routing on without them, and the count below is that of the later run" && \
	        mv $(AGG_TOP_LOGS)/5_2_route.log $(AGG_TOP_LOGS)/5_2_route_eco_failed.log && \
	        droute_rest DROUTE_IN=5_2_route_first.odb DROUTE_FIRST_LAST_PASS=$(AGG_TOP_ROUTE_FIRST_LAST_PASS) DROUTE_ECO_HOLD=0; \
	      else test $$route_status -eq 0; fi; \
	    fi || { grep -q "^droute_rest: stopped before pass" $(AGG_TOP_LOGS)/5_2_route.log && \
	      echo "route-newmarket_agg: stopped by AGG_TOP_ROUTE_STOP_AT; $$(cut -d" " -f2 $(AGG_TOP_CHECKPOINT).txt) is the last pass saved, with $$(cut -d" " -f3 $(AGG_TOP_CHECKPOINT).txt) violations; run the stage again to go on"; \
	      exit 1; } && \
	    cat $(AGG_TOP_LOGS)/5_2_route_to_pass_*.log $(AGG_TOP_LOGS)/5_2_route.log 2> /dev/null | grep -E "^droute_rest: (pass|incremental)" | sed "s/^droute_rest: /route-newmarket_agg: /" && \
	    $(AGG_TOP_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(AGG_TOP_PYTHON) flow/common/route_count.py $(AGG_TOP_LOGS)/5_2_route.log \
	      --report $(AGG_TOP_REPORTS)/gate_detail_route.rpt; \
	    $(VERDICT) route-newmarket_agg -- $(AGG_TOP_REPORTS)/gate_detail_route.rpt || \
	      { test $(AGG_TOP_ROUTE_ANYWAY) = 1 && test -s $(AGG_TOP_RESULTS)/5_route.odb && \
	        echo "route-newmarket_agg: detailed routing left violations (gate_detail_route.rpt); going on to the GDS for a full pass, where sign-off lists them"; }'

# Threshold swaps on the routed top (eco_vt.tcl)
#
# On the routed wires' extraction, the first release run (commit ed26521)
# missed setup at the slow corner in HS by 17.3 ps at 15 endpoints, where
# the repair rounds had ended at +1.0 ps on global-route parasitics. An
# LVT cell has its RVT twin's outline, pins and obstructions, so a swap
# moves no cell and no wire: a slow session swaps the RVT logic cells of
# each worst path short of the margin to LVT, and a fast session swaps back
# those on the shortest path of any hold miss. Between the two, a guard
# session swaps back the cells of the port paths that flat timing reads
# closest to a hold miss in shift and keeps them in their flavour, and the
# slow session runs again; the guard and the ports are the routing step's
# (post_drt.tcl). The partitions' scan_clk delay stages go to SLVT. The
# final report, the GDS and sign-off then read the three flavours.
AGG_TOP_ECO_SETUP_MARGIN_PS = 10
AGG_TOP_ECO_HOLD_MARGIN_PS = 0
AGG_TOP_ECO_PORT_GUARD_PS = 50
AGG_TOP_ECO_GUARD_SETUP_PS = 30
AGG_TOP_ECO_PORTS = isp_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in*
AGG_TOP_FINAL_VT = RVT LVT SLVT
agg_top_eco_vt = $(AGG_TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/$(AGG_TOP_DIR)/eco_vt.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_$(4) ECO_CORNER=$(1) ECO_IN=$(2) ECO_OUT=$(3) \
    ECO_PORT_GUARD_PS=$(AGG_TOP_ECO_PORT_GUARD_PS) ECO_PORTS="$(AGG_TOP_ECO_PORTS)" ECO_GUARD_SETUP_PS=$(AGG_TOP_ECO_GUARD_SETUP_PS) \
    ECO_PROTECT=$(AGG_TOP_REPORTS)/eco_vt_protect.txt \
    ECO_SETUP_MARGIN_PS=$(AGG_TOP_ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(AGG_TOP_ECO_HOLD_MARGIN_PS) \
    ECO_SWAPS=$(AGG_TOP_REPORTS)/eco_vt_swaps.txt ECO_SPEF=$(AGG_TOP_RESULTS)/5_4_eco.spef \
    ECO_REPORT=$(AGG_TOP_REPORTS)/eco_vt_$(4).rpt > /dev/null && \
  $(if $(filter extract,$(1)),true,sed "s/^/final-newmarket_agg: threshold swaps: $(4): /" $(AGG_TOP_REPORTS)/eco_vt_$(4).rpt) &&

# Threshold swaps, fill, final report and GDS, merged with the partition's GDS
final-newmarket_agg: route-newmarket_agg
	@test -s $(CURDIR)/build/flow/agg_lane/results/asap7/agg_lane/base/6_final.gds || \
	  { echo "final-newmarket_agg: the partition has no GDS yet"; exit 1; }
	@$(STAGE) final-newmarket_agg $(AGG_TOP_STAMPS)/final $(AGG_TOP_RESULTS)/6_final.gds $(AGG_TOP_FINAL_INPUTS) \
	  $(CURDIR)/build/flow/agg_lane/results/asap7/agg_lane/base/6_final.gds -- \
	  bash -c 'rm -f $(AGG_TOP_RESULTS)/6_* $(AGG_TOP_RESULTS)/5_4_eco* $(AGG_TOP_REPORTS)/eco_vt_* && \
	    $(call agg_top_eco_vt,extract,$(AGG_TOP_RESULTS)/5_route.odb,-,extract) \
	    $(call agg_top_eco_vt,slow,$(AGG_TOP_RESULTS)/5_route.odb,$(AGG_TOP_RESULTS)/5_4_eco_slow.odb,slow) \
	    $(call agg_top_eco_vt,guard,$(AGG_TOP_RESULTS)/5_4_eco_slow.odb,$(AGG_TOP_RESULTS)/5_4_eco_guard.odb,guard) \
	    $(call agg_top_eco_vt,slow,$(AGG_TOP_RESULTS)/5_4_eco_guard.odb,$(AGG_TOP_RESULTS)/5_4_eco_slow2.odb,slow2) \
	    $(call agg_top_eco_vt,fast,$(AGG_TOP_RESULTS)/5_4_eco_slow2.odb,$(AGG_TOP_RESULTS)/5_4_eco.odb,fast) \
	    cp $(AGG_TOP_RESULTS)/5_4_eco.odb $(AGG_TOP_RESULTS)/6_1_fill.odb && \
	    $(AGG_TOP_BACKEND_ORFS) ASAP7_USE_VT="$(AGG_TOP_FINAL_VT)" do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	    $(call agg_top_timing,final,$(AGG_TOP_RESULTS)/6_final.odb,hs,slow,$(AGG_TOP_RESULTS)/6_final.spef,ASAP7_USE_VT="$(AGG_TOP_FINAL_VT)") true'

# Pictures of the final layout: cells by unit, without the mesh and fill,
# and the east leg's cell density in 10 um bins
image-final-newmarket_agg: final-newmarket_agg
	@echo "image-final-newmarket_agg: pictures of the final layout"
	@cd $(CURDIR) && AGG_TOP_IMAGE_ODB=$(AGG_TOP_RESULTS)/6_final.odb AGG_TOP_IMAGE=runs/newmarket_agg.png AGG_TOP_IMAGE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -exit -gui $(AGG_TOP_DIR)/image_units.tcl
	@cd $(CURDIR) && AGG_TOP_IMAGE_ODB=$(AGG_TOP_RESULTS)/6_final.odb AGG_TOP_IMAGE=runs/newmarket_agg_density.png AGG_TOP_IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -python $(AGG_TOP_DIR)/image_density.py

# Sign-off of the final layout, with the partition views that the layout
# was built with. It took about 56 minutes on six threads for the first
# pass; in make signoff only the own checks (four threads) run beside it, so
# it takes ten.
AGG_TOP_SIGNOFF_THREADS = 10
AGG_TOP_SIGNOFF_ARGS = -D lane_views=$(patsubst $(CURDIR)/%,%,$(AGG_TOP_VIEWS)) -j $(AGG_TOP_SIGNOFF_THREADS)

signoff-newmarket_agg: final-newmarket_agg
	@$(STAGE) signoff-newmarket_agg $(AGG_TOP_STAMPS)/signoff $(CURDIR)/build/signoff/newmarket_agg/report.json \
	  $(AGG_TOP_SIGNOFF_INPUTS) -- signoff run signoff/newmarket_agg.toml $(AGG_TOP_SIGNOFF_ARGS)

clean-newmarket_agg:
	rm -rf $(AGG_TOP_WORK)/results $(AGG_TOP_WORK)/logs $(AGG_TOP_WORK)/objects $(AGG_TOP_WORK)/reports \
	  $(AGG_TOP_WORK)/floorplan.mk $(AGG_TOP_WORK)/floorplan.tcl \
	  $(AGG_TOP_WORK)/stamps $(AGG_TOP_WORK)/lane_views
