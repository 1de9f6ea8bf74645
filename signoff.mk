# Full sign-off of both levels

# The partition's layout and views go first, since the top reads its views
# and GDS. The partition's own sign-off run (about 25 minutes on six
# threads) then runs alongside the top's flow, whose stages up to detailed
# routing use four threads. The own checks read both levels' netlists and
# parasitics as sign-off writes them, so they start once the partition's
# run has ended and the top's run has passed its parasitics check, and run
# alongside the rest of the top's run (about 30 minutes each). Every step
# runs even when an earlier one fails, so that one pass lists every miss.
SIGNOFF_FIRST = views-agg_lane image-agg_lane
SIGNOFF_ALONGSIDE = signoff-agg_lane
SIGNOFF_TOP = signoff-newmarket_agg
SIGNOFF_OWN = check-own
SIGNOFF_LAST = image-final-newmarket_agg
SIGNOFF_LOGS = build/signoff_steps

# The top's detailed routing runs to the router's own end. A last pass
# (numbered from 0, as the router prints them) can be set for a shorter
# trial, for example make signoff SIGNOFF_ROUTE_LAST_PASS=2, and sign-off
# then lists the violations that remain.
SIGNOFF_ROUTE_LAST_PASS =
# AGG_TOP_ROUTE_STOP_AT=HH:MM in the environment makes the top's route
# stage save its database and stop before a router pass that would not end
# by then; make signoff run again goes on from there (flow/newmarket_agg/rules.mk).

.PHONY: signoff
signoff: SHELL := /bin/bash
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@step() { \
	  local start=$$(date +%s) verdict; \
	  if $(MAKE) --no-print-directory $$1 AGG_TOP_ROUTE_ANYWAY=1 AGG_TOP_ROUTE_LAST_PASS=$(SIGNOFF_ROUTE_LAST_PASS) > $(SIGNOFF_LOGS)/$$1.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  echo "signoff: $$verdict $$1 ($$(( $$(date +%s) - start )) s, log in $(SIGNOFF_LOGS)/$$1.log)"; \
	  tail -3 $(SIGNOFF_LOGS)/$$1.log | sed 's/^/  /'; \
	  [ $$verdict = PASS ]; \
	}; \
	failed=0; \
	for s in $(SIGNOFF_FIRST); do echo "signoff: running $$s"; step $$s || failed=$$((failed + 1)); done; \
	echo "signoff: running $(SIGNOFF_ALONGSIDE) alongside the top's steps"; \
	step $(SIGNOFF_ALONGSIDE) > $(SIGNOFF_LOGS)/alongside.out 2>&1 & alongside=$$!; \
	echo "signoff: running $(SIGNOFF_TOP)"; \
	step $(SIGNOFF_TOP) > $(SIGNOFF_LOGS)/top.out 2>&1 & top=$$!; \
	wait $$alongside || failed=$$((failed + 1)); \
	cat $(SIGNOFF_LOGS)/alongside.out; \
	while kill -0 $$top 2>/dev/null && \
	  ! grep -qE '^(PASS|FAIL|OPEN|ERROR) +parasitics' $(SIGNOFF_LOGS)/$(SIGNOFF_TOP).log 2>/dev/null; do sleep 30; done; \
	echo "signoff: running $(SIGNOFF_OWN) alongside the rest of $(SIGNOFF_TOP)"; \
	step $(SIGNOFF_OWN) || failed=$$((failed + 1)); \
	wait $$top || failed=$$((failed + 1)); \
	cat $(SIGNOFF_LOGS)/top.out; \
	for s in $(SIGNOFF_LAST); do echo "signoff: running $$s"; step $$s || failed=$$((failed + 1)); done; \
	for level in agg_lane newmarket_agg; do \
	  report=build/signoff/$$level/report.json; \
	  if [ -f $$report ]; then \
	    echo "signoff: $$level $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report)"; \
	  else \
	    echo "signoff: $$level has no report"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: $$failed step(s) failed"; exit 1; fi
