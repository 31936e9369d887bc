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

# =============================================================================
# Floorplan check with the spare rules
# =============================================================================

.PHONY: t256-spare-check-floorplan t256-spare-check-floorplan-bad t256-spare-check-floorplan-final \
        t256-spare-own-checks t256-spare-picture

T256_SPARE_CHECK = python3 flow/check_floorplan.py

t256-spare-check-floorplan: t256-spare-stage-place
	$(T256_SPARE_CHECK) $(T256_SPARE_FLOW)/2_place.def $(T256_SPARE_FLOW)/floorplan.json \
		--spares $(T256_SPARE_FLOW)/spares.json

# The final layout against the same rules and against release 1.2's macros
# and pins
t256-spare-check-floorplan-final: t256-spare t256
	$(T256_SPARE_CHECK) $(T256_SPARE_FLOW)/6_final.def $(T256_SPARE_FLOW)/floorplan.json $(T256_FLOW)/6_final.def \
		--spares $(T256_SPARE_FLOW)/spares.json

# The check must refuse the placed layout with the middle cluster of the west
# port band left out of the record, which leaves the band cells around it out
# of reach and its cells in no cluster.
t256-spare-check-floorplan-bad: t256-spare-stage-place
	python3 -c "import json,sys; s=json.load(open(sys.argv[1])); \
	west=[c for c in s['clusters'] if c['band'] == 'west_port']; \
	sys.exit('no cluster in the west port band') if not west else None; \
	s['clusters'].remove(west[len(west) // 2]); json.dump(s, open(sys.argv[2], 'w'), indent=1)" \
		$(T256_SPARE_FLOW)/spares.json $(T256_SPARE_FLOW)/spares_one_left_out.json
	@if $(T256_SPARE_CHECK) $(T256_SPARE_FLOW)/2_place.def $(T256_SPARE_FLOW)/floorplan.json \
		--spares $(T256_SPARE_FLOW)/spares_one_left_out.json > $(T256_SPARE_FLOW)/check_floorplan_one_left_out.log; then \
		echo "t256-spare-check-floorplan-bad: the missing cluster was not found"; exit 1; \
	elif ! grep -q '^FAULT: cell .* from the nearest spare cluster' $(T256_SPARE_FLOW)/check_floorplan_one_left_out.log; then \
		cat $(T256_SPARE_FLOW)/check_floorplan_one_left_out.log; \
		echo "t256-spare-check-floorplan-bad: the distance fault is missing"; exit 1; \
	else \
		grep '^FAULT' $(T256_SPARE_FLOW)/check_floorplan_one_left_out.log; \
		echo "t256-spare-check-floorplan-bad: the missing cluster was refused, as it must be"; \
	fi

# =============================================================================
# Own checks and picture
# =============================================================================

T256_SPARE_NETLIST := $(T256_SPARE_FLOW)/6_final.v

# Scan shift through every chain, spare flops included, the SLVT share, the
# floorplan with its spare rules, the port registers' skew at SS from the
# flow's clock report, and the four-state bench of the derivative's sources
t256-spare-own-checks: t256-spare macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(T256_SPARE_NETLIST) \
		SCAN_REPORT=$(T256_SPARE_FLOW)/reports/scan_chains.rpt CHECK_DIR=build/checks/t256_spare
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(T256_SPARE_NETLIST)
	$(MAKE) --no-print-directory t256-spare-check-floorplan t256-spare-check-floorplan-bad t256-spare-check-floorplan-final
	$(MAKE) --no-print-directory t256-spare-stage-route-report
	$(MAKE) --no-print-directory check-port-skew check-port-skew-bad CLOCK_REPORT=$(T256_SPARE_FLOW)/reports/final_clocks.rpt
	$(MAKE) --no-print-directory t256-bench-four-state
	$(call reset_benches,$(T256_SRC)/files.f,$(T256_SIM))

# Hold buffers of the final layout by path class, and the hold path through
# each of them
.PHONY: t256-spare-hold-buffers

t256-spare-hold-buffers: t256-spare
	$(MAKE) --no-print-directory hold-buffers hold-buffers-bad hold-paths HOLD_FLOW=$(T256_SPARE_FLOW) \
		LEVEL_SETTINGS=$(T256_SPARE_SETTINGS)

# The routed picture with the spare clusters drawn in
t256-spare-picture: $(T256_SPARE_FLOW)/6_final_spares.png

$(T256_SPARE_FLOW)/6_final_spares.png: $(T256_SPARE_FLOW)/6_final.png $(T256_SPARE_FLOW)/spares.json flow/mark_picture.py
	python3 flow/mark_picture.py $(T256_SPARE_FLOW)/6_final.png $(T256_SPARE_FLOW)/spares.json \
		--die $$(python3 -c "import json; d=json.load(open('$(T256_SPARE_FLOW)/floorplan.json')); print(d['die_width'], d['die_height'])") \
		--resolution 0.4 --out $@
