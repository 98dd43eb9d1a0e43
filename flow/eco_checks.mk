ECO_CHECKS_WORK ?= build/eco_checks

# input checks of the eco script
# Each case is a round 1 session that must stop on its bad input before the route. The target
# does not depend on final, so that a missing database fails the check instead of starting the
# flow.
.PHONY: eco-checks
eco-checks:
	ECO_CHECK_WORK=$(ECO_CHECKS_WORK) FLOW_HOME=$(FLOW_HOME) tests/eco_bad_inputs.sh $(ECO_FROM)
