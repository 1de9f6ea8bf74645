# Own sign-off checks

OWN_WORK = build/scripts
OWN_PYTHON = $(if $(PYTHON),$(PYTHON),python3)

# Inputs: sign-off's final netlists and parasitics; a .odb stands in for a netlist
LANE_NETLIST ?= build/signoff/agg_lane/layout/final.v
TOP_NETLIST ?= build/signoff/newmarket_agg/layout/final.v
LANE_SPEF ?= build/signoff/agg_lane/parasitics/{corner}.spef
TOP_SPEF ?= build/signoff/newmarket_agg/parasitics/{corner}.spef
LANE_SCAN_REPORT ?= build/flow/agg_lane/reports/asap7/agg_lane/base/scan_chains.rpt
TOP_SCAN_REPORT ?= build/flow/newmarket_agg/logs/asap7/newmarket_agg/base/3_3_place_gp.log
TOP_PLACE_ODB ?= build/flow/newmarket_agg/results/asap7/newmarket_agg/base/3_3_place_gp.odb
TOP_GDS ?= build/flow/newmarket_agg/results/asap7/newmarket_agg/base/6_final.gds
CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
OWN_JOBS ?= 4

FLAT_INPUTS = --lane $(LANE_NETLIST) --top $(TOP_NETLIST) --lane-spef '$(LANE_SPEF)' --top-spef '$(TOP_SPEF)' \
  --jobs $(OWN_JOBS)

OWN_CHECKS = check-scan-agg_lane check-scan-newmarket_agg check-flat-timing check-clocks check-vt \
  check-four-state check-switch check-switch-netlist check-floorplan-agg_lane check-floorplan-newmarket_agg \
  check-wells check-shift-cuts
OWN_SELFTESTS = selftest-scan selftest-flat-timing selftest-clocks selftest-vt \
  selftest-four-state selftest-switch selftest-switch-netlist selftest-floorplan selftest-pin-order \
  selftest-wells selftest-shift-cuts

.PHONY: check-scan-agg_lane check-scan-newmarket_agg check-flat-timing check-clocks check-vt check-wells \
  check-shift-cuts selftest-scan selftest-flat-timing selftest-clocks selftest-vt selftest-wells \
  selftest-shift-cuts check-own selftest-own clean-own

# Scan shift through every chain
check-scan-agg_lane:
	$(OWN_PYTHON) scripts/scan_shift.py agg_lane --netlist $(LANE_NETLIST) --report $(LANE_SCAN_REPORT) \
	  --work $(OWN_WORK)/scan_agg_lane

check-scan-newmarket_agg:
	$(OWN_PYTHON) scripts/scan_shift.py newmarket_agg --netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --report $(TOP_SCAN_REPORT) --work $(OWN_WORK)/scan_newmarket_agg

# Flat timing and clock trees of both levels
check-flat-timing:
	$(OWN_PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --work $(OWN_WORK)/flat_timing

check-clocks:
	$(OWN_PYTHON) scripts/clock_tree.py $(FLAT_INPUTS) --work $(OWN_WORK)/clock_tree

# SLVT share of each level
check-vt:
	$(OWN_PYTHON) scripts/vt_share.py --agg_lane $(LANE_NETLIST) --newmarket_agg $(TOP_NETLIST) \
	  --work $(OWN_WORK)/vt_share

# Proof that the flat shift-mode hold exceptions (constraints/flat_newmarket_agg.tcl)
# change no scan chain
check-shift-cuts:
	$(OWN_PYTHON) scripts/shift_cuts.py --lane $(LANE_NETLIST) --top $(TOP_NETLIST) --work $(OWN_WORK)/shift_cuts

# N-well taps of the top's GDS, the partitions' own taps included. This
# stands in for sign-off's lvs wells item, which takes tap cells only from
# the masters that the top's database instantiates, so that the partitions'
# TAPCELL_ASAP7_75t_L cells count as no taps there.
check-wells:
	$(OWN_PYTHON) scripts/well_taps.py --gds $(TOP_GDS) --top newmarket_agg \
	  $(addprefix --lef ,$(CELL_LEFS)) --report $(OWN_WORK)/well_taps/newmarket_agg.rpt

# Each check on a deliberately broken input, which it must reject
SELFTEST_INPUTS = --lane $(LANE_NETLIST) --top $(TOP_NETLIST)

selftest-scan:
	$(OWN_PYTHON) scripts/selftest.py scan $(SELFTEST_INPUTS) --report $(LANE_SCAN_REPORT) \
	  --work $(OWN_WORK)/selftest_scan

selftest-flat-timing:
	$(OWN_PYTHON) scripts/selftest.py flat-timing $(SELFTEST_INPUTS) --lane-spef '$(LANE_SPEF)' \
	  --top-spef '$(TOP_SPEF)' --work $(OWN_WORK)/selftest_flat_timing

selftest-clocks:
	$(OWN_PYTHON) scripts/selftest.py clocks $(SELFTEST_INPUTS) --lane-spef '$(LANE_SPEF)' \
	  --top-spef '$(TOP_SPEF)' --work $(OWN_WORK)/selftest_clocks

selftest-vt:
	$(OWN_PYTHON) scripts/selftest.py vt $(SELFTEST_INPUTS) --work $(OWN_WORK)/selftest_vt

selftest-shift-cuts:
	$(OWN_PYTHON) scripts/selftest.py shift-cuts $(SELFTEST_INPUTS) --work $(OWN_WORK)/selftest_shift_cuts

selftest-wells:
	$(OWN_PYTHON) scripts/selftest.py wells --gds $(TOP_GDS) $(addprefix --lef ,$(CELL_LEFS)) \
	  --work $(OWN_WORK)/selftest_wells

# Run every check one after another, then list the verdicts. The top's
# floorplan check gets the top's database, since ci.mk defaults to the lane's.
own_run = for target in $(1); do \
	  extra=""; \
	  if [ $$target = check-floorplan-newmarket_agg ]; then extra="CHECK_ODB=$(TOP_PLACE_ODB)"; fi; \
	  echo "$(2): running $$target"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target $$extra; then verdict=PASS; else verdict=FAIL; fi; \
	  line="$$verdict $$target ($$(( $$(date +%s) - start )) s)"; \
	  echo "$(2): $$line"; \
	  summary="$$summary$$line\n"; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	printf "$$summary" | sed 's/^/$(2): /'; \
	if [ $$failed -eq 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL ($$failed of $(words $(1)) failed)"; exit 1; fi

check-own:
	@failed=0; summary=""; $(call own_run,$(OWN_CHECKS),check-own)

selftest-own:
	@failed=0; summary=""; $(call own_run,$(OWN_SELFTESTS),selftest-own)

clean-own:
	rm -rf $(OWN_WORK)
