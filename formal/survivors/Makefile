PYTHON ?= python3
BUILD ?= ../../build/survivors
export SURVIVORS_BUILD := $(abspath $(BUILD))

# the three survivors of the sign-off mutant run; set MUTANTS=sample_ready
# to see the checks fail on a mutant that the bench kills, and
# MUTANTS="release_early permit_early" to see the stopped proofs fail on
# planted faults
MUTANTS ?= cfar_start issue_stage engines_idle

.PHONY: survivors clean

survivors:
	@for tool in yosys yosys-abc yosys-witness; do \
		command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
	done
	$(PYTHON) survivors.py run $(MUTANTS)

clean:
	rm -rf $(BUILD)
