# =============================================================================
# t256_metal.mk : release 1.3 ID as a metal-only ECO on the spare base
# =============================================================================

T256_METAL_DIR     := build/t256_metal
T256_METAL_SRC     := $(T256_METAL_DIR)/src
T256_METAL_SYNTH   := $(T256_METAL_DIR)/synth
T256_METAL_FLOW    := $(T256_METAL_DIR)/flow
T256_METAL_SIM     := $(CURDIR)/$(T256_METAL_DIR)/sim
T256_METAL_PATCHES := t256_metal/rtl.patch t256_metal/bench.patch
T256_METAL_INPUTS   = t256_metal/t256_metal.mk $(T256_METAL_PATCHES) $(T256_INPUTS)
T256_METAL_CPUS    ?= 8-15

.PHONY: t256-metal-src t256-metal-bench t256-metal-bench-% t256-metal-bench-bad t256-metal-bench-four-state \
        t256-metal-activity t256-metal-synth early-t256-metal t256-metal t256-metal-eco t256-metal-layout \
        t256-metal-report t256-metal-picture t256-metal-equivalence t256-metal-check t256-metal-check-bad \
        t256-metal-eco-bad t256-metal-own-checks

# =============================================================================
# Sources
# =============================================================================

# Release 1.2's sources with the new ID and the bench that expects it, on a
# copy, so that the derivative and the releases before it keep theirs.
t256-metal-src: $(T256_METAL_SRC)/design.json

$(T256_METAL_DIR)/src.sha256: FORCE
	$(call stamp,$(T256_METAL_INPUTS))

$(T256_METAL_SRC)/design.json: $(T256_METAL_DIR)/src.sha256 $(T256_SRC)/design.json
	rm -rf $(T256_METAL_SRC)
	mkdir -p $(T256_METAL_SRC)
	cp -r $(T256_SRC)/rtl $(T256_SRC)/tb $(T256_METAL_SRC)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(T256_METAL_SRC)/
	for patch in $(T256_METAL_PATCHES); do patch -s -p1 -d $(T256_METAL_SRC) < $$patch || exit 1; done
	sed -e 's#$(T256_SRC)/#$(T256_METAL_SRC)/#' $(T256_SRC)/files.f > $(T256_METAL_SRC)/files.f
	sed -e 's#$(T256_SRC)/#$(T256_METAL_SRC)/#g' $(T256_SRC)/design.json > $@.new
	mv $@.new $@

# =============================================================================
# Testbench
# =============================================================================

T256_METAL_SIM_VARS = BENCH_DEFINES="$(T256_DEFINES)" ARGS_erratum=+test=erratum

t256-metal-bench: t256-metal-src
	$(MAKE) --no-print-directory -C $(T256_METAL_SRC) -f $(CURDIR)/tools/sim.mk bench $(T256_METAL_SIM_VARS) \
		SIM_BUILD=$(T256_METAL_SIM) BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

t256-metal-bench-%: t256-metal-src
	$(MAKE) --no-print-directory -C $(T256_METAL_SRC) -f $(CURDIR)/tools/sim.mk bench-$* $(T256_METAL_SIM_VARS) \
		SIM_BUILD=$(T256_METAL_SIM)

# The new bench must refuse release 1.2's RTL, whose ID reads 0x4346_5701:
# it runs on a tree of the derivative's RTL and the new bench, and passes
# only where a run stops on the ID read.
T256_METAL_OLD_ID     := $(T256_METAL_DIR)/old_id
T256_METAL_OLD_ID_SIM := $(CURDIR)/$(T256_METAL_DIR)/old_id_sim
T256_METAL_OLD_ID_RUN := reset_core

t256-metal-bench-bad: t256-metal-src
	rm -rf $(T256_METAL_OLD_ID)
	mkdir -p $(T256_METAL_OLD_ID)
	cp -r $(T256_SRC)/rtl $(T256_METAL_SRC)/tb $(T256_METAL_OLD_ID)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(T256_METAL_OLD_ID)/
	sed -e 's#$(T256_SRC)/#$(T256_METAL_OLD_ID)/#' $(T256_SRC)/files.f > $(T256_METAL_OLD_ID)/files.f
	@if $(MAKE) --no-print-directory -C $(T256_METAL_OLD_ID) -f $(CURDIR)/tools/sim.mk \
		bench-$(T256_METAL_OLD_ID_RUN) $(T256_METAL_SIM_VARS) SIM_BUILD=$(T256_METAL_OLD_ID_SIM); then \
		echo "t256-metal-bench-bad: the old ID was not found"; exit 1; \
	elif ! grep -q 'ID read 43465701' $(T256_METAL_OLD_ID_SIM)/runs/$(T256_METAL_OLD_ID_RUN).log; then \
		tail -5 $(T256_METAL_OLD_ID_SIM)/runs/$(T256_METAL_OLD_ID_RUN).log; \
		echo "t256-metal-bench-bad: the run failed, but not on the ID read"; exit 1; \
	else \
		grep -m1 'ID read' $(T256_METAL_OLD_ID_SIM)/runs/$(T256_METAL_OLD_ID_RUN).log; \
		echo "t256-metal-bench-bad: the old ID was refused, as it must be"; \
	fi

# =============================================================================
# Synthesis of the patched copy
# =============================================================================

# The patched copy is synthesized as the derivative is, in the power mode
# from a workload dump of its own sources. The layout keeps the spare base's
# netlist, so this netlist serves sign-off's equivalence and the early
# checks only.
T256_METAL_ACTIVITY := $(T256_METAL_DIR)/sim/workload.vcd

t256-metal-activity: t256-metal-src
	$(MAKE) --no-print-directory -C $(T256_METAL_SRC) -f $(CURDIR)/tools/sim.mk activity $(T256_METAL_SIM_VARS) \
		SIM_BUILD=$(T256_METAL_SIM)

t256-metal-synth: t256-metal-activity
	$(MAKE) --no-print-directory $(T256_METAL_SYNTH)/cfw.v

$(T256_METAL_SYNTH)/inputs.sha256: $(T256_METAL_SRC)/design.json FORCE
	$(call stamp,$(T256_METAL_SRC)/files.f $(shell grep -vE '^\s*(#|//|$$)' $(T256_METAL_SRC)/files.f 2>/dev/null) \
		$(FUNC_SDC) tools/synth.tcl $(T256_METAL_ACTIVITY))

$(T256_METAL_SYNTH)/cfw.v: $(T256_METAL_SYNTH)/inputs.sha256
	@mkdir -p $(T256_METAL_SYNTH)
	SYNTH_ACTIVITY=$(T256_METAL_ACTIVITY) $(call synthesize,$(T256_METAL_SRC)/files.f,$(FUNC_SDC),$(T256_METAL_SYNTH))
	@cat $(T256_METAL_SYNTH)/summary.rpt

# Constraints of both modes on the synthesized netlist, where no taps are
# judged, as for the ECO design
T256_METAL_SIGNOFF = signoff run signoff/cfw_t256_metal.toml -j $(SIGNOFF_JOBS)

early-t256-metal: t256-metal-synth macro-views
	$(T256_METAL_SIGNOFF) --early $(T256_METAL_SYNTH)/cfw.v --out $(SIGNOFF_OUT)/early_t256_metal

# =============================================================================
# ECO stage on the spare base
# =============================================================================

# The stage reads the base's final database and connects spare cells only.
# No cell is added, so no fill follows, and the final layout is the routed
# ECO stage with its parasitics.
T256_METAL_BASE   := $(T256_SPARE_FLOW)
T256_METAL_LAYOUT  = FLOW_RESULTS=$(T256_METAL_FLOW) LEVEL_SETTINGS=$(T256_SPARE_SETTINGS)
T256_METAL_COPIED := floorplan.json spares.json bump_sources.toml west_pin_order.txt reports/scan_chains.rpt

t256-metal: t256-spare
	$(MAKE) --no-print-directory t256-metal-layout CPUS=$(T256_METAL_CPUS)

t256-metal-layout: $(T256_METAL_FLOW)/6_final.odb $(T256_METAL_FLOW)/6_final.gds

t256-metal-eco: $(T256_METAL_FLOW)/5_route.odb

$(T256_METAL_FLOW)/eco.sha256: FORCE
	$(call stamp,$(T256_METAL_BASE)/6_final.odb $(addprefix $(T256_METAL_BASE)/,$(T256_METAL_COPIED)) \
		$(FLOW_COMMON) $(T256_SPARE_SETTINGS) flow/metal_eco.tcl)

$(T256_METAL_FLOW)/5_route.odb: $(T256_METAL_FLOW)/eco.sha256
	@mkdir -p $(T256_METAL_FLOW)/reports
	for file in $(T256_METAL_COPIED); do cp $(T256_METAL_BASE)/$$file $(T256_METAL_FLOW)/$$file || exit 1; done
	$(T256_METAL_LAYOUT) BASE_DB=$(T256_METAL_BASE)/6_final.odb \
		$(call layout,flow/metal_eco.tcl,$(T256_METAL_FLOW)/metal_eco.log)
	@grep -E '^(metal eco:|macro check|supply check)' $(T256_METAL_FLOW)/metal_eco.log

$(T256_METAL_FLOW)/extract.sha256: $(T256_METAL_FLOW)/5_route.odb FORCE
	$(call stamp,$(T256_METAL_FLOW)/5_route.odb $(FLOW_COMMON) $(T256_SPARE_SETTINGS) flow/extract.tcl)

$(T256_METAL_FLOW)/5_route.spef: $(T256_METAL_FLOW)/extract.sha256
	$(T256_METAL_LAYOUT) STAGE=5_route $(call layout,flow/extract.tcl,$(T256_METAL_FLOW)/extract.log)

$(T256_METAL_FLOW)/final.sha256: $(T256_METAL_FLOW)/5_route.spef FORCE
	$(call stamp,$(foreach kind,odb def v spef,$(T256_METAL_FLOW)/5_route.$(kind)))

$(T256_METAL_FLOW)/6_final.odb: $(T256_METAL_FLOW)/final.sha256
	for kind in def v spef odb; do cp $(T256_METAL_FLOW)/5_route.$$kind $(T256_METAL_FLOW)/6_final.$$kind || exit 1; done

$(T256_METAL_FLOW)/gds.sha256: $(T256_METAL_FLOW)/6_final.odb FORCE
	$(call stamp,$(T256_METAL_FLOW)/6_final.def flow/gds.py)

$(T256_METAL_FLOW)/6_final.gds: $(T256_METAL_FLOW)/gds.sha256
	$(call merge_gds,$(T256_METAL_FLOW)/6_final.def,$@)

# =============================================================================
# Reports, picture and equivalence
# =============================================================================

# The flow's timing reports of the final layout in both modes, beside the
# spare base's
T256_METAL_REPORTS := $(T256_METAL_FLOW)/reports

t256-metal-report: $(T256_METAL_REPORTS)/final_func_summary.rpt
	@for mode in func shift; do \
		printf '%-7s%-32s %12s %12s\n' $$mode figure base eco; \
		LC_ALL=C join <(LC_ALL=C sort $(T256_METAL_BASE)/reports/final_$${mode}_summary.rpt) \
			<(LC_ALL=C sort $(T256_METAL_REPORTS)/final_$${mode}_summary.rpt) \
			| awk -v mode=$$mode '$$2 != $$3 || /wns|tns|failing/ { printf "%-7s%-32s %12s %12s\n", mode, $$1, $$2, $$3 }'; \
	done
	@head -6 $(T256_METAL_REPORTS)/final_func_worst_paths.rpt

$(T256_METAL_REPORTS)/final_func_summary.rpt: $(T256_METAL_FLOW)/6_final.odb flow/report.tcl flow/clock_report.tcl
	$(T256_METAL_LAYOUT) STAGE=6_final SDC_FILE=$(SHIFT_SDC) MODE=shift \
		$(call layout,flow/report.tcl,$(T256_METAL_FLOW)/report_6_final_shift.log)
	$(T256_METAL_LAYOUT) STAGE=6_final SDC_FILE=$(FUNC_SDC) MODE=func \
		$(call layout,flow/report.tcl,$(T256_METAL_FLOW)/report_6_final_func.log)

t256-metal-picture: $(T256_METAL_FLOW)/6_final.png

$(T256_METAL_FLOW)/6_final.png: $(T256_METAL_FLOW)/6_final.odb
	IMAGE_ROUTED=1 IMAGE_RESOLUTION=0.4 $(call picture,$(T256_METAL_FLOW)/6_final.def,$@,$(T256_METAL_FLOW)/picture_final.log)

# The final netlist against the patched RTL, with synthesis's hints of the
# patched copy
t256-metal-equivalence: $(T256_METAL_FLOW)/6_final.odb $(T256_METAL_SYNTH)/cfw.v
	$(call equivalence,$(T256_METAL_SRC)/files.f,$(T256_METAL_FLOW)/6_final.v,$(T256_METAL_SYNTH)/stages,$(T256_METAL_FLOW)/equivalence_final)

# =============================================================================
# Own checks
# =============================================================================

T256_METAL_NETLIST := $(T256_METAL_FLOW)/6_final.v
T256_METAL_CHECK    = python3 t256_metal/check_metal_eco.py $(T256_METAL_BASE)/6_final.def

# Connections only, within 3% of the base cells, as the stage reports and
# the sign-off goal counts
t256-metal-check: $(T256_METAL_FLOW)/6_final.odb
	$(T256_METAL_CHECK) $(T256_METAL_FLOW)/6_final.def $(T256_METAL_REPORTS)/metal_eco.rpt \
		--config signoff/cfw_t256_metal.toml

# The check must refuse the ECO layout with its synthesized nets renamed, so
# that every cell on them counts as reconnected.
t256-metal-check-bad: $(T256_METAL_FLOW)/6_final.odb
	sed '/^NETS /,/^END NETS/s/^    - \(_[0-9]*_\) /    - \1renamed /' $(T256_METAL_FLOW)/6_final.def \
		> $(T256_METAL_FLOW)/6_final_renamed.def
	@if $(T256_METAL_CHECK) $(T256_METAL_FLOW)/6_final_renamed.def $(T256_METAL_REPORTS)/metal_eco.rpt \
		--config signoff/cfw_t256_metal.toml > $(T256_METAL_FLOW)/check_renamed.log; then \
		echo "t256-metal-check-bad: the renamed nets were not found"; exit 1; \
	elif ! grep -q '^FAULT: the changed instances are .* over the limit' $(T256_METAL_FLOW)/check_renamed.log; then \
		cat $(T256_METAL_FLOW)/check_renamed.log; echo "t256-metal-check-bad: the share fault is missing"; exit 1; \
	else \
		grep -E '^(changed|FAULT: the changed)' $(T256_METAL_FLOW)/check_renamed.log; \
		echo "t256-metal-check-bad: the renamed nets were refused, as they must be"; \
	fi

# The stage must stop where an edit goes beyond spare connections: a copy
# of it that also moves the ID register by one site must fail its own check.
T256_METAL_MOVED := $(T256_METAL_DIR)/flow_moved

t256-metal-eco-bad: $(T256_METAL_FLOW)/5_route.odb
	@mkdir -p $(T256_METAL_MOVED)
	sed -e 's#^set flow_dir .*#set flow_dir $(CURDIR)/flow#' \
		-e '/^\$$target_d connect \$$new_d$$/a $$target setLocation [expr {[lindex [$$target getLocation] 0] + 54}] [lindex [$$target getLocation] 1]' \
		flow/metal_eco.tcl > $(T256_METAL_MOVED)/metal_eco_moved.tcl
	@grep -q 'setLocation' $(T256_METAL_MOVED)/metal_eco_moved.tcl || { echo "t256-metal-eco-bad: no move was inserted"; exit 1; }
	@if FLOW_RESULTS=$(T256_METAL_MOVED) LEVEL_SETTINGS=$(T256_SPARE_SETTINGS) BASE_DB=$(T256_METAL_BASE)/6_final.odb \
		$(call layout,$(T256_METAL_MOVED)/metal_eco_moved.tcl,$(T256_METAL_MOVED)/metal_eco.log) > /dev/null; then \
		echo "t256-metal-eco-bad: the moved register was not found"; exit 1; \
	elif ! grep -q 'was moved or unfixed' $(T256_METAL_MOVED)/metal_eco.log; then \
		tail -5 $(T256_METAL_MOVED)/metal_eco.log; echo "t256-metal-eco-bad: the stage failed, but not on the move"; exit 1; \
	else \
		grep -m1 'was moved or unfixed' $(T256_METAL_MOVED)/metal_eco.log; \
		echo "t256-metal-eco-bad: the moved register was refused, as it must be"; \
	fi

# The ECO's own check and the stage's, each with its bad input, scan shift
# through every chain, the SLVT share, the flow's timing reports, the new
# bench against release 1.2's ID, and the four-state bench on the patched
# sources
t256-metal-own-checks: t256-metal macro-views
	$(MAKE) --no-print-directory t256-metal-check t256-metal-check-bad t256-metal-eco-bad CPUS=$(T256_METAL_CPUS)
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(T256_METAL_NETLIST) \
		SCAN_REPORT=$(T256_METAL_REPORTS)/scan_chains.rpt CHECK_DIR=build/checks/t256_metal \
		CHECK_CPUS=$(T256_METAL_CPUS)
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(T256_METAL_NETLIST)
	$(MAKE) --no-print-directory t256-metal-report CPUS=$(T256_METAL_CPUS)
	$(MAKE) --no-print-directory t256-metal-bench-bad t256-metal-bench-four-state
	$(call reset_benches,$(T256_METAL_SRC)/files.f,$(T256_METAL_SIM))

t256-metal-bench-four-state: t256-metal-src
	$(MAKE) --no-print-directory -C $(T256_METAL_SRC) -f $(CURDIR)/tools/sim.mk bench-four-state $(T256_METAL_SIM_VARS) \
		SIM_BUILD=$(T256_METAL_SIM) POPPY_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

# Release 1.3's routed picture with the spare clusters drawn in, the source
# of doc/images/routed_t256_metal.png
.PHONY: t256-metal-picture-spares

t256-metal-picture-spares: $(T256_METAL_FLOW)/6_final_spares.png

$(T256_METAL_FLOW)/6_final_spares.png: $(T256_METAL_FLOW)/6_final.png flow/mark_picture.py
	python3 flow/mark_picture.py $(T256_METAL_FLOW)/6_final.png $(T256_METAL_FLOW)/spares.json \
		--die $$(python3 -c "import json; d=json.load(open('$(T256_METAL_FLOW)/floorplan.json')); print(d['die_width'], d['die_height'])") \
		--resolution 0.4 --out $@
