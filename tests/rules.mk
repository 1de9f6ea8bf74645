# Verification checks

CHECKS_ENV = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON)

.PHONY: check-four-state selftest-four-state check-switch selftest-switch clean-checks

# Four-state reset check in Icarus
check-four-state:
	@$(CHECKS_ENV) tests/four_state/run.sh

selftest-four-state:
	@$(CHECKS_ENV) tests/four_state/run.sh --selftest

# Pulse widths at the glitch-free muxes through the bench's rate switches
check-switch:
	@$(CHECKS_ENV) tests/rate_switch/run.sh

selftest-switch:
	@$(CHECKS_ENV) tests/rate_switch/run.sh --selftest

clean-checks:
	rm -rf build/checks/four_state build/checks/four_state_selftest \
	  build/checks/rate_switch build/checks/rate_switch_selftest
