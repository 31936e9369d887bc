# =============================================================================
# lp.mk : low-power revision, built from its own RTL
# =============================================================================

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_SYNTH    := $(LP_DIR)/synth
LP_FLOW     := $(LP_DIR)/flow
LP_SIM      := $(CURDIR)/$(LP_DIR)/sim
LP_PATCHES  := lp/rtl.patch
LP_SETTINGS ?= $(wildcard flow/lp_settings.tcl)
LP_INPUTS    = lp/lp.mk $(LP_PATCHES) $(ECO_INPUTS)

.PHONY: lp-src lp-bench lp-bench-% lp-activity lp-synth lp-stage-% lp

# =============================================================================
# Sources
# =============================================================================

# The revision is the ECO design's RTL with the power patch on top, so the
# erratum and its bench come along unchanged.
lp-src: $(LP_SRC)/design.json

$(LP_DIR)/src.sha256: FORCE
	$(call stamp,$(LP_INPUTS))

$(LP_SRC)/design.json: $(LP_DIR)/src.sha256 $(ECO_SRC)/design.json
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	sed -e 's#$(ECO_SRC)/#$(LP_SRC)/#' $(ECO_SRC)/files.f > $(LP_SRC)/files.f
	sed -e 's#$(ECO_SRC)/#$(LP_SRC)/#g' $(ECO_SRC)/design.json > $@.new
	mv $@.new $@

# =============================================================================
# Testbench and workload dump
# =============================================================================

lp-bench: lp-src
	$(MAKE) --no-print-directory -C $(LP_SRC) -f $(CURDIR)/tools/sim.mk bench SIM_BUILD=$(LP_SIM) \
		BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)" ARGS_erratum=+test=erratum

lp-bench-%: lp-src
	$(MAKE) --no-print-directory -C $(LP_SRC) -f $(CURDIR)/tools/sim.mk bench-$* SIM_BUILD=$(LP_SIM) \
		ARGS_erratum=+test=erratum

lp-activity: lp-src
	$(MAKE) --no-print-directory -C $(LP_SRC) -f $(CURDIR)/tools/sim.mk activity SIM_BUILD=$(LP_SIM)

# =============================================================================
# Synthesis and layout
# =============================================================================

# The stages are those of the frozen flow, run on the revision's sources in
# its own folders, with its settings and the workload dump for synthesis.
# Its layout runs take the cores that the frozen flow leaves free, with the
# same thread count, so that both can be built side by side.
LP_CPUS ?= 8-15

LP_VARS = FLOW_DIR=$(LP_FLOW) SYNTH_DIR=$(LP_SYNTH) RTL_LIST=$(LP_SRC)/files.f \
	LEVEL_SETTINGS=$(LP_SETTINGS) SYNTH_ACTIVITY=$(LP_DIR)/sim/workload.vcd CPUS=$(LP_CPUS)

lp-synth: lp-activity
	$(MAKE) --no-print-directory synth $(LP_VARS)

# make lp-stage-place, lp-stage-cts, lp-stage-place-report, lp-stage-finish ...
lp-stage-%: lp-activity
	$(MAKE) --no-print-directory $* $(LP_VARS)

lp: lp-stage-finish

# =============================================================================
# Own checks and hand-off views
# =============================================================================

.PHONY: lp-own-checks lp-bench-four-state handoff-lp

LP_NETLIST := $(LP_FLOW)/6_final.v

lp-bench-four-state: lp-src
	$(MAKE) --no-print-directory -C $(LP_SRC) -f $(CURDIR)/tools/sim.mk bench-four-state SIM_BUILD=$(LP_SIM) \
		POPPY_RUNS="$(BENCH_RUNS) $(ECO_RUNS)" ARGS_erratum=+test=erratum

# Scan shift through every chain, the SLVT share, the floorplan and the
# four-state bench, as on the frozen layout
lp-own-checks: lp macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(LP_NETLIST) \
		SCAN_REPORT=$(LP_FLOW)/reports/scan_chains.rpt CHECK_DIR=build/checks/lp
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(LP_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(LP_VARS)
	$(MAKE) --no-print-directory lp-bench-four-state
	$(call reset_benches,$(LP_SRC)/files.f,$(LP_SIM))

# Release 1.1's views, beside those of release 1.0 in build/handoff
handoff-lp: lp
	$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(LP_FLOW) HANDOFF_DIR=build/handoff_lp $(LP_VARS)
