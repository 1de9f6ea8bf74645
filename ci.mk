# Continuous integration targets

CI_OUT = build/ci
CI_JOBS = ci-top-function ci-lane-function ci-lane-place ci-top-early
SIGNOFF_CORES ?= 4

LANE_GP_ODB = build/flow/agg_lane/results/asap7/agg_lane/base/3_3_place_gp.odb
TOP_SYNTH_NETLIST = build/flow/newmarket_agg/results/asap7/newmarket_agg/base/1_2_yosys.v

# Run every job, then print one line per job and the totals
.PHONY: ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j 4 $(CI_JOBS) || true
	@passed=0; failed=0; \
	for job in $(CI_JOBS); do \
	  if [ -f $(CI_OUT)/$$job.pass ]; then echo "ci: PASS $$job"; passed=$$((passed + 1)); \
	  else echo "ci: FAIL $$job (see $(CI_OUT)/$$job.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks on the RTL at both levels
.PHONY: ci-top-function ci-lane-function
ci-top-function:
	@echo "ci: function checks of newmarket_agg"
	@signoff run signoff/newmarket_agg.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/top_function > $(CI_OUT)/$@.log 2>&1 && touch $(CI_OUT)/$@.pass; tail -3 $(CI_OUT)/$@.log

ci-lane-function:
	@echo "ci: function checks of agg_lane"
	@signoff run signoff/agg_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/lane_function > $(CI_OUT)/$@.log 2>&1 && touch $(CI_OUT)/$@.pass; tail -3 $(CI_OUT)/$@.log

# Lane flow through global placement, its early sign-off and the floorplan check
.PHONY: ci-lane-place
ci-lane-place:
	@echo "ci: agg_lane through global placement"
	@{ $(MAKE) --no-print-directory -j1 place-agg_lane && \
	  echo "ci: early sign-off of the placed agg_lane" && \
	  signoff run signoff/agg_lane.toml --early $(LANE_GP_ODB) -j 2 --out $(CI_OUT)/lane_early && \
	  $(MAKE) --no-print-directory -j1 check-floorplan-agg_lane CHECK_ODB=$(LANE_GP_ODB) && \
	  $(MAKE) --no-print-directory -j1 selftest-floorplan CHECK_ODB=$(LANE_GP_ODB); \
	} > $(CI_OUT)/$@.log 2>&1 && touch $(CI_OUT)/$@.pass; tail -3 $(CI_OUT)/$@.log

# Top synthesis and its early sign-off on the netlist
.PHONY: ci-top-early
ci-top-early:
	@echo "ci: newmarket_agg synthesis and early sign-off"
	@{ $(MAKE) --no-print-directory -j1 synth-newmarket_agg && \
	  signoff run signoff/newmarket_agg.toml --early $(TOP_SYNTH_NETLIST) -j 2 --out $(CI_OUT)/top_early; \
	} > $(CI_OUT)/$@.log 2>&1 && touch $(CI_OUT)/$@.pass; tail -3 $(CI_OUT)/$@.log

# Floorplan and scan targets of a placed database. The top's check also holds
# its pins to the pin-order tables of the integration guide.
CHECK_ODB ?= $(LANE_GP_ODB)
PIN_ORDER_GUIDE = doc/integration.rst

.PHONY: check-floorplan-agg_lane check-floorplan-newmarket_agg selftest-floorplan
check-floorplan-agg_lane:
	openroad -python -exit scripts/check_floorplan.py agg_lane $(CHECK_ODB) flow/agg_lane/config.mk stitched

check-floorplan-newmarket_agg:
	openroad -python -exit scripts/check_floorplan.py newmarket_agg $(CHECK_ODB) flow/newmarket_agg/config.mk \
	  --pins $(PIN_ORDER_GUIDE)

# Run the floorplan check on a broken copy, which it must reject
selftest-floorplan:
	@scripts/selftest_floorplan.sh $(CHECK_ODB)

# Pin-order tables of the top's final layout
PIN_ORDER_ODB ?= build/flow/newmarket_agg/results/asap7/newmarket_agg/base/6_final.odb

.PHONY: pin-order-newmarket_agg check-pin-order-newmarket_agg selftest-pin-order
pin-order-newmarket_agg:
	openroad -python -exit scripts/pin_order.py $(PIN_ORDER_ODB) --write $(PIN_ORDER_GUIDE)

check-pin-order-newmarket_agg:
	openroad -python -exit scripts/pin_order.py $(PIN_ORDER_ODB) --check $(PIN_ORDER_GUIDE)

# Move one pin in a copy of the top, which the comparison must reject
selftest-pin-order:
	@scripts/selftest_pin_order.sh $(PIN_ORDER_ODB)
