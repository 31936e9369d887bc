# =============================================================================
# eco.mk : patched copy of the RTL and testbench for the erratum
# =============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_INPUTS   = eco/eco.mk $(ECO_PATCHES) design.json $(wildcard rtl/* tb/*)

# The patched bench adds one run for the erratum's directed cases. The
# sign-off takes twelve runs at most, so the commit-wait measurement, which
# the erratum does not touch, runs on the patched copy only by make.
ECO_RUNS        := erratum
ECO_RUN_ARGS    := +test=erratum
ECO_DROPPED_RUN := +test=commit_wait

.PHONY: eco-src eco-bench eco-bench-% eco-synth

# =============================================================================
# Patched copy
# =============================================================================

# The frozen sources stay as they are: the patches are applied to a copy,
# whose design description names the copy's files and the frozen test data.
eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_SRC)/files.f
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' -e 's#"tb"#"$(ECO_SRC)/tb"#' \
		design.json > $@.new
	python3 -c "import json,sys; d=json.load(open(sys.argv[1])); runs=d['bench']['plusargs']; \
		runs.remove(sys.argv[2]); runs += sys.argv[3:]; json.dump(d, open(sys.argv[1], 'w'), indent=2)" \
		$@.new $(ECO_DROPPED_RUN) $(ECO_RUN_ARGS)
	mv $@.new $@

# =============================================================================
# Testbench on the patched copy
# =============================================================================

ECO_SIM := $(CURDIR)/$(ECO_DIR)/sim

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench SIM_BUILD=$(ECO_SIM) \
		BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)" ARGS_erratum=+test=erratum

eco-bench-%: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench-$* SIM_BUILD=$(ECO_SIM) \
		ARGS_erratum=+test=erratum

# =============================================================================
# Synthesis of the patched copy
# =============================================================================

ECO_SYNTH := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH)/cfw.v

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_SRC)/files.f $(shell grep -vE '^\s*(#|//|$$)' $(ECO_SRC)/files.f 2>/dev/null) $(FUNC_SDC) tools/synth.tcl)

$(ECO_SYNTH)/cfw.v: $(ECO_SYNTH)/inputs.sha256
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SRC)/files.f,$(FUNC_SDC),$(ECO_SYNTH))
	@cat $(ECO_SYNTH)/summary.rpt

# =============================================================================
# Edits against the frozen netlist
# =============================================================================

ECO_FLOW    := $(ECO_DIR)/flow
ECO_EDITS   := $(ECO_DIR)/edits.tcl
ECO_REMOVED := $(ECO_DIR)/removed.txt

# The cell functions come from the slow Liberty files that synthesis reads,
# the pin directions from the LEF files.
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIBS)/asap7sc7p5t_$(group)))
ECO_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)

# The netlist difference proves nets equal with python-sat from PyPI, pinned
# here with its one dependency and installed into build/python, so that
# neither the machine's nor a user's packages decide the edits. The install
# is redone only when the pins change: the first stamp holds the pins asked
# for, the second those installed.
ECO_PYTHON      := build/python
ECO_PYTHON_PINS := python-sat==1.9.dev24 six==1.17.0

.PHONY: eco-python

eco-python: $(ECO_PYTHON)/pins.txt

$(ECO_PYTHON).pins: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_PYTHON_PINS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PYTHON)/pins.txt: $(ECO_PYTHON).pins
	rm -rf $(ECO_PYTHON)
	PYTHONNOUSERSITE=1 python3 -m pip install --quiet --disable-pip-version-check --no-cache-dir \
		--no-deps --target $(ECO_PYTHON) $(ECO_PYTHON_PINS)
	cp $< $@

$(ECO_DIR)/edits.sha256: $(ECO_SYNTH)/cfw.v $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_final.v $(ECO_SYNTH)/cfw.v eco/netlist_diff.py)

# python3 -S leaves the machine's site-packages out, so that the pinned
# install is the one package folder.
$(ECO_EDITS): $(ECO_DIR)/edits.sha256 $(ECO_PYTHON)/pins.txt
	PYTHONPATH=$(CURDIR)/$(ECO_PYTHON) python3 -S eco/netlist_diff.py $(FLOW_DIR)/6_final.v $(ECO_SYNTH)/cfw.v \
		$(ECO_LIBS) $(ECO_LEFS) --out $@ --report $(ECO_DIR)/edits.rpt --removed $(ECO_REMOVED)

# =============================================================================
# Names excepted from the frozen placement
# =============================================================================

# The sign-off configuration's [frozen] except must name exactly the frozen
# instances that the ECO removes: those of the netlist difference and those
# that the ECO stage sweeps as left without loads, found by comparing the two
# layouts (eco/check_frozen_except.py).
.PHONY: check-frozen-except check-frozen-except-bad

FROZEN_EXCEPT_CHECK = python3 eco/check_frozen_except.py --removed $(ECO_REMOVED) \
	--patch-log $(ECO_FLOW)/patch.log --changed $(ECO_FLOW)/reports/eco_changed_instances.rpt

check-frozen-except: eco
	$(FROZEN_EXCEPT_CHECK) signoff/cfw_eco.toml

# The check must refuse a configuration with the first excepted name dropped.
check-frozen-except-bad: eco
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	u=re.sub(r'(?m)(^except\s*=\s*\[\s*)[^,\]]+,\s*', r'\1', t, count=1); \
	sys.exit('no excepted name found') if u == t else open(sys.argv[2], 'w').write(u)" \
		signoff/cfw_eco.toml $(ECO_DIR)/cfw_eco_dropped.toml
	@if $(FROZEN_EXCEPT_CHECK) $(ECO_DIR)/cfw_eco_dropped.toml > $(ECO_DIR)/check_frozen_except_dropped.log; then \
		echo "check-frozen-except-bad: the dropped name was not found"; exit 1; \
	else \
		grep '^FAULT' $(ECO_DIR)/check_frozen_except_dropped.log; \
		echo "check-frozen-except-bad: the dropped name was refused, as it must be"; \
	fi

# =============================================================================
# ECO database
# =============================================================================

# The patch is applied to the frozen final layout; the stages after it are
# those of the frozen flow, run on the patched layout in its own folder.
.PHONY: eco eco-patch

eco: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

eco-patch: $(ECO_FLOW)/5_route.odb

$(ECO_FLOW)/patch.sha256: $(ECO_EDITS) $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(ECO_EDITS) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/scan_chains.rpt $(FLOW_COMMON) \
		flow/scan.tcl flow/eco_patch.tcl)

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/patch.sha256
	@mkdir -p $(ECO_FLOW)
	cp $(FLOW_DIR)/floorplan.json $(FLOW_DIR)/west_pin_order.txt $(FLOW_DIR)/bump_sources.toml $(ECO_FLOW)/
	FLOW_RESULTS=$(ECO_FLOW) SDC_FILE=$(FUNC_SDC) FROZEN_DB=$(FLOW_DIR)/6_final.odb EDITS=$(ECO_EDITS) \
		FROZEN_CHAINS=$(FLOW_DIR)/reports/scan_chains.rpt \
		$(call layout,flow/eco_patch.tcl,$(ECO_FLOW)/patch.log)
	@grep -E '^(eco:|macro check|supply check)' $(ECO_FLOW)/patch.log

$(ECO_FLOW)/extract.sha256: $(ECO_FLOW)/5_route.odb FORCE
	$(call stamp,$(ECO_FLOW)/5_route.odb $(FLOW_COMMON) flow/extract.tcl)

$(ECO_FLOW)/5_route.spef: $(ECO_FLOW)/extract.sha256
	FLOW_RESULTS=$(ECO_FLOW) STAGE=5_route $(call layout,flow/extract.tcl,$(ECO_FLOW)/extract.log)

$(ECO_FLOW)/repair.sha256: $(ECO_FLOW)/5_route.spef FORCE
	$(call stamp,$(ECO_FLOW)/5_route.odb $(ECO_FLOW)/5_route.spef $(FUNC_SDC) $(FLOW_COMMON) flow/repair.tcl)

$(ECO_FLOW)/5_1_eco.odb: $(ECO_FLOW)/repair.sha256
	FLOW_RESULTS=$(ECO_FLOW) SDC_FILE=$(FUNC_SDC) $(call layout,flow/repair.tcl,$(ECO_FLOW)/repair.log)
	@grep -E '^(eco:|macro check|supply check)' $(ECO_FLOW)/repair.log

$(ECO_FLOW)/finish.sha256: $(ECO_FLOW)/5_1_eco.odb FORCE
	$(call stamp,$(ECO_FLOW)/5_1_eco.odb $(FLOW_COMMON) flow/finish.tcl)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/finish.sha256
	FLOW_RESULTS=$(ECO_FLOW) $(call layout,flow/finish.tcl,$(ECO_FLOW)/finish.log)
	@grep -E '^(finish:|macro check|supply check)' $(ECO_FLOW)/finish.log

$(ECO_FLOW)/gds.sha256: $(ECO_FLOW)/6_final.odb FORCE
	$(call stamp,$(ECO_FLOW)/6_final.def flow/gds.py)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/gds.sha256
	$(call merge_gds,$(ECO_FLOW)/6_final.def,$@)

# =============================================================================
# Four-state bench on the patched copy
# =============================================================================

.PHONY: eco-bench-four-state

eco-bench-four-state: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench-four-state SIM_BUILD=$(ECO_SIM) \
		POPPY_RUNS="$(BENCH_RUNS) $(ECO_RUNS)" ARGS_erratum=+test=erratum

# =============================================================================
# Picture and report of the ECO layout
# =============================================================================

.PHONY: eco-picture eco-report

eco-picture: $(ECO_FLOW)/6_final.png

$(ECO_FLOW)/6_final.png: $(ECO_FLOW)/6_final.odb
	IMAGE_ROUTED=1 IMAGE_RESOLUTION=0.4 $(call picture,$(ECO_FLOW)/6_final.def,$@,$(ECO_FLOW)/picture_final.log)

# Free sites and the new term's timing, on the frozen and the ECO layout
eco-report: $(ECO_FLOW)/reports/eco_room_6_final.rpt $(REPORT_DIR)/eco_room_6_final.rpt

$(REPORT_DIR)/eco_room_6_final.rpt: $(FLOW_DIR)/6_final.odb flow/eco_report.tcl
	FLOW_RESULTS=$(FLOW_DIR) STAGE=6_final SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/eco_report.tcl,$(FLOW_DIR)/eco_report.log)

$(ECO_FLOW)/reports/eco_room_6_final.rpt: $(ECO_FLOW)/6_final.odb flow/eco_report.tcl
	FLOW_RESULTS=$(ECO_FLOW) STAGE=6_final SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/eco_report.tcl,$(ECO_FLOW)/eco_report.log)
