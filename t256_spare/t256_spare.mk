# =============================================================================
# t256_spare.mk : the derivative laid out again with spare cells
# =============================================================================

T256_SPARE_DIR      := build/t256_spare
T256_SPARE_FLOW     := $(T256_SPARE_DIR)/flow
T256_SPARE_SETTINGS := flow/t256_spare_settings.tcl
T256_SPARE_SCRIPTS  := flow/spares.tcl flow/port_balance.tcl flow/clock_report.tcl
T256_SPARE_CPUS     ?= 8-15

.PHONY: t256-spare t256-spare-stage-%

# =============================================================================
# Layout
# =============================================================================

# Release 1.2's RTL and synthesized netlist, so the same die, macros, pins and
# grid come back, with the spare clusters, the port register step and the
# wider hold margin of the spare base's settings.
T256_SPARE_VARS = FLOW_DIR=$(T256_SPARE_FLOW) SYNTH_DIR=$(T256_SYNTH) RTL_LIST=$(T256_SRC)/files.f \
	LEVEL_SETTINGS=$(T256_SPARE_SETTINGS) LEVEL_SCRIPTS="$(T256_SPARE_SCRIPTS)" \
	SYNTH_ACTIVITY=$(T256_DIR)/sim/workload.vcd CPUS=$(T256_SPARE_CPUS)

# make t256-spare-stage-place, t256-spare-stage-cts-report ...
t256-spare-stage-%: t256-activity
	$(MAKE) --no-print-directory $* $(T256_SPARE_VARS)

t256-spare: t256-spare-stage-finish
