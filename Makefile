# =============================================================================
# Makefile : build, test and sign-off targets of the firewall
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include tools/sim.mk
include tools/checks.mk

SIGNOFF      := signoff run signoff/cfw.toml
SIGNOFF_OUT  := build/signoff

.PHONY: ci function early model

# =============================================================================
# Checks run on every landing
# =============================================================================

# Lock, design description, testbench and mutants, from the sources alone
function: macro-views
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, in every mode and corner
early: $(FLOW_DIR)/2_place.odb macro-views
	$(SIGNOFF) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# Each step runs on its own, so that one failure does not hide the others
CI_STEPS := function place place-report check-floorplan check-floorplan-bad equivalence early \
            scan-shift scan-shift-broken vt-share vt-share-over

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

# =============================================================================
# Own sign-off scripts
# =============================================================================

VT_NETLIST ?= $(SCAN_NETLIST)

.PHONY: vt-share vt-share-over

vt-share:
	python3 checks/vt_share.py $(VT_NETLIST)

# The check must refuse a netlist with half its cells in SLVT
vt-share-over:
	@if python3 checks/vt_share.py tests/cases/vt_share_over.v; then \
		echo "vt-share-over: the SLVT excess was not found"; exit 1; \
	else \
		echo "vt-share-over: the SLVT excess was refused, as it must be"; \
	fi

# =============================================================================
# Sign-off views
# =============================================================================

MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64

.PHONY: macro-views

macro-views: $(foreach macro,$(MACRO_NAMES),build/views/$(macro).lib)

build/views/%.lib: checks/macro_views.py
	@mkdir -p $(@D)
	python3 checks/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# =============================================================================
# Full sign-off, outside CI
# =============================================================================

FINAL_NETLIST := $(FLOW_DIR)/6_final.v

.PHONY: signoff own-checks

# The project's own scripts on the final layout
own-checks: finish macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_NETLIST=$(FINAL_NETLIST) CHECK_DIR=build/checks/final
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad bench-four-state

signoff: finish views macro-views
	$(SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw
	$(MAKE) --no-print-directory own-checks
