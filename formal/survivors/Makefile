PYTHON ?= python3
BUILD ?= ../../build/survivors
export SURVIVORS_BUILD := $(abspath $(BUILD))

# the survivors of the sign-off mutant run, both proved equivalent at the ports;
# MUTANTS=cfar_start gives the port-visible case of the checker CFAR start
# mutant, which the resets run of the testbench now kills; MUTANTS=sample_ready
# shows the checks fail on a mutant that the bench kills, and
# MUTANTS="release_early permit_early" shows the stopped proofs fail on planted
# faults
MUTANTS ?= issue_stage engines_idle

.PHONY: survivors clean

survivors:
	@for tool in yosys yosys-abc yosys-witness; do \
		command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
	done
	$(PYTHON) survivors.py run $(MUTANTS)

clean:
	rm -rf $(BUILD)
