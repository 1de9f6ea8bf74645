# Verification checks

CHECKS_ENV = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON)

.PHONY: check-four-state selftest-four-state check-switch selftest-switch check-switch-netlist \
  selftest-switch-netlist clean-checks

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

# The same switches on sign-off's final netlists of both levels, at zero
# delay, since Verilator takes no SDF
SWITCH_NETLISTS = $(if $(LANE_NETLIST),--lane $(LANE_NETLIST)) $(if $(TOP_NETLIST),--top $(TOP_NETLIST))

check-switch-netlist:
	@$(CHECKS_ENV) tests/rate_switch/run.sh --netlist $(SWITCH_NETLISTS)

selftest-switch-netlist:
	@$(CHECKS_ENV) tests/rate_switch/run.sh --netlist --selftest $(SWITCH_NETLISTS)

clean-checks:
	rm -rf build/checks/four_state build/checks/four_state_selftest \
	  build/checks/rate_switch build/checks/rate_switch_selftest \
	  build/checks/rate_switch_netlist build/checks/rate_switch_netlist_selftest
