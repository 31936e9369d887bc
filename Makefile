# =============================================================================
# Makefile : build, test and sign-off targets of the firewall
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include tools/sim.mk

SIGNOFF      := signoff run signoff/cfw.toml
SIGNOFF_OUT  := build/signoff

.PHONY: ci function early model

# =============================================================================
# Checks run on every landing
# =============================================================================

# Lock, design description, testbench and mutants, from the sources alone
function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, in every mode and corner
early: $(FLOW_DIR)/2_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# Each step runs on its own, so that one failure does not hide the others
CI_STEPS := function place place-report check-floorplan check-floorplan-bad equivalence early

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    status=PASS; passed=$$((passed + 1)); \
	  else \
	    status=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  tail -n 25 build/ci/$$step.log; \
	  echo "=== $$step $$status in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Outside CI
# =============================================================================

model:
	$(MAKE) -C model all no-stale
