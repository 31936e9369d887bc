# =============================================================================
# t256.mk : the 256-tag derivative, built from its own RTL
# =============================================================================

T256_DIR      := build/t256
T256_SRC      := $(T256_DIR)/src
T256_SYNTH    := $(T256_DIR)/synth
T256_FLOW     := $(T256_DIR)/flow
T256_SIM      := $(CURDIR)/$(T256_DIR)/sim
T256_PATCHES  := t256/rtl.patch
T256_SETTINGS ?= $(wildcard flow/t256_settings.tcl)
T256_INPUTS    = t256/t256.mk $(T256_PATCHES) $(LP_INPUTS)

# The bench takes the tracker's size from its defines, as it may not override
# the design's parameters.
T256_DEFINES  := CFW_TB_TAGS=256

.PHONY: t256-src t256-bench t256-bench-% t256-activity t256-synth t256-stage-% t256

# =============================================================================
# Sources
# =============================================================================

# The derivative is the low-power revision's RTL with the tracker's size
# changed, on a copy, so releases 1.0 and 1.1 keep their sources and layouts.
t256-src: $(T256_SRC)/design.json

$(T256_DIR)/src.sha256: FORCE
	$(call stamp,$(T256_INPUTS))

$(T256_SRC)/design.json: $(T256_DIR)/src.sha256 $(LP_SRC)/design.json
	rm -rf $(T256_SRC)
	mkdir -p $(T256_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(T256_SRC)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(T256_SRC)/
	for patch in $(T256_PATCHES); do patch -s -p1 -d $(T256_SRC) < $$patch || exit 1; done
	sed -e 's#$(LP_SRC)/#$(T256_SRC)/#' $(LP_SRC)/files.f > $(T256_SRC)/files.f
	sed -e 's#$(LP_SRC)/#$(T256_SRC)/#g' $(LP_SRC)/design.json > $@.new
	python3 -c "import json,sys; d=json.load(open(sys.argv[1])); \
		d['bench']['defines']=dict(x.split('=') for x in sys.argv[2:]); \
		json.dump(d, open(sys.argv[1], 'w'), indent=2)" $@.new $(T256_DEFINES)
	mv $@.new $@

# =============================================================================
# Testbench and workload dump
# =============================================================================

T256_SIM_VARS = SIM_BUILD=$(T256_SIM) BENCH_DEFINES="$(T256_DEFINES)" ARGS_erratum=+test=erratum

t256-bench: t256-src
	$(MAKE) --no-print-directory -C $(T256_SRC) -f $(CURDIR)/tools/sim.mk bench $(T256_SIM_VARS) \
		BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

t256-bench-%: t256-src
	$(MAKE) --no-print-directory -C $(T256_SRC) -f $(CURDIR)/tools/sim.mk bench-$* $(T256_SIM_VARS)

t256-activity: t256-src
	$(MAKE) --no-print-directory -C $(T256_SRC) -f $(CURDIR)/tools/sim.mk activity $(T256_SIM_VARS)

# =============================================================================
# Synthesis and layout
# =============================================================================

# The stages are those of the frozen flow, run on the derivative's sources in
# its own folders, with the revision's power mode of synthesis and the
# derivative's own workload dump.
T256_CPUS ?= 8-15

T256_VARS = FLOW_DIR=$(T256_FLOW) SYNTH_DIR=$(T256_SYNTH) RTL_LIST=$(T256_SRC)/files.f \
	LEVEL_SETTINGS=$(T256_SETTINGS) SYNTH_ACTIVITY=$(T256_DIR)/sim/workload.vcd CPUS=$(T256_CPUS)

t256-synth: t256-activity
	$(MAKE) --no-print-directory synth $(T256_VARS)

# make t256-stage-place, t256-stage-cts, t256-stage-place-report ...
t256-stage-%: t256-activity
	$(MAKE) --no-print-directory $* $(T256_VARS)

t256: t256-stage-finish

# =============================================================================
# Own checks and hand-off views
# =============================================================================

.PHONY: t256-own-checks t256-bench-four-state handoff-t256

T256_NETLIST := $(T256_FLOW)/6_final.v

t256-bench-four-state: t256-src
	$(MAKE) --no-print-directory -C $(T256_SRC) -f $(CURDIR)/tools/sim.mk bench-four-state $(T256_SIM_VARS) \
		POPPY_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

# Scan shift through every chain, the SLVT share, the floorplan and the
# four-state bench, as on the released layouts, and the snoop bank and table
# commit benches with their mutants
t256-own-checks: t256 macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(T256_NETLIST) \
		SCAN_REPORT=$(T256_FLOW)/reports/scan_chains.rpt CHECK_DIR=build/checks/t256
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(T256_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(T256_VARS)
	$(MAKE) --no-print-directory check-floorplan-short
	$(MAKE) --no-print-directory t256-bench-four-state
	$(MAKE) --no-print-directory bench-snoop-banks bench-snoop-banks-bad SNOOP_BANKS_LIST=$(T256_SRC)/files.f SIM_BUILD=$(T256_SIM)
	$(MAKE) --no-print-directory bench-commit-reads bench-commit-reads-bad COMMIT_READS_LIST=$(T256_SRC)/files.f SIM_BUILD=$(T256_SIM)
	$(call reset_benches,$(T256_SRC)/files.f,$(T256_SIM))

# The floorplan check must refuse the derivative's outline with the short
# arrangement of the table copies, which the floorplan stage takes only where
# widening the core would leave the starting utilization
T256_SHORT_FLOW := $(T256_DIR)/flow_short

check-floorplan-short: t256-activity
	FLOORPLAN_ARRANGEMENT=short $(MAKE) --no-print-directory floorplan $(T256_VARS) FLOW_DIR=$(T256_SHORT_FLOW)
	@if python3 flow/check_floorplan.py $(T256_SHORT_FLOW)/1_floorplan.def $(T256_SHORT_FLOW)/floorplan.json \
		> $(T256_SHORT_FLOW)/check_floorplan.log; then \
		echo "check-floorplan-short: the short arrangement was not found"; exit 1; \
	elif ! grep -q '^FAULT: the table copies are not in two columns' $(T256_SHORT_FLOW)/check_floorplan.log; then \
		cat $(T256_SHORT_FLOW)/check_floorplan.log; echo "check-floorplan-short: the arrangement fault is missing"; exit 1; \
	else \
		grep -E '^(columns|bands|FAULT)' $(T256_SHORT_FLOW)/check_floorplan.log; \
		echo "check-floorplan-short: the short arrangement was refused, as it must be"; \
	fi

# The derivative's views, beside those of the releases
handoff-t256: t256
	$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(T256_FLOW) HANDOFF_DIR=build/handoff_t256 \
		HANDOFF_PIN_ORDER=doc/west_pin_order_t256.txt $(T256_VARS)
