# Full sign-off of both levels

# The partition goes first, since the top reads its views and GDS. Every step
# runs even when an earlier one fails, so that one pass lists every miss.
SIGNOFF_STEPS = signoff-agg_lane views-agg_lane image-agg_lane signoff-newmarket_agg image-final-newmarket_agg check-own
SIGNOFF_LOGS = build/signoff_steps

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: running $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step AGG_TOP_ROUTE_ANYWAY=1 > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$verdict $$step ($$(( $$(date +%s) - start )) s, log in $(SIGNOFF_LOGS)/$$step.log)"; \
	  tail -3 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/  /'; \
	done; \
	for level in agg_lane newmarket_agg; do \
	  report=build/signoff/$$level/report.json; \
	  if [ -f $$report ]; then \
	    echo "signoff: $$level $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report)"; \
	  else \
	    echo "signoff: $$level has no report"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: $$failed step(s) failed"; exit 1; fi
