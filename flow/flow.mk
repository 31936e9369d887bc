# ==============================================================================
# flow.mk : layout targets from synthesis to global placement
# ==============================================================================

include tools/flow.mk

RTL_LIST   := rtl/files.f
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow
REPORT_DIR := $(FLOW_DIR)/reports

RTL_SOURCES = $(RTL_LIST) $(shell grep -vE '^\s*(#|//|$$)' $(RTL_LIST) 2>/dev/null)
FLOW_COMMON = flow/settings.tcl flow/common.tcl

export FLOW_HOME

.PHONY: synth floorplan place place-report check-floorplan check-floorplan-bad equivalence FORCE

FORCE:

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp lists the inputs' checksums and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/cfw.v FORCE
	$(call stamp,$(SYNTH_DIR)/cfw.v $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/1_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) flow/scan.tcl flow/place.tcl)

$(FLOW_DIR)/report.sha256: $(FLOW_DIR)/2_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/report.tcl flow/image.tcl)

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(SYNTH_DIR)/cfw.v

$(SYNTH_DIR)/cfw.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(RTL_LIST),$(FUNC_SDC),$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/summary.rpt

# ==============================================================================
# Floorplan and placement
# ==============================================================================

floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	FLOW_RESULTS=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/cfw.v SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
	@grep -E '^(outline|column|macro check|scan swap|supply check)' $(FLOW_DIR)/floorplan.log

place: $(FLOW_DIR)/2_place.odb

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/place.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	@grep -E '^(port band|scan stitch|constraint check|macro check|supply check)' $(FLOW_DIR)/place.log

# ==============================================================================
# Reports
# ==============================================================================

place-report: $(REPORT_DIR)/place_func_summary.rpt $(FLOW_DIR)/2_place.png
	@head -4 $(REPORT_DIR)/place_shift_summary.rpt | sed 's/^/shift  /'
	@sed 's/^/func   /' $(REPORT_DIR)/place_func_summary.rpt
	@head -6 $(REPORT_DIR)/place_func_worst_paths.rpt
	@cat $(REPORT_DIR)/place_congestion_summary.rpt

$(REPORT_DIR)/place_func_summary.rpt: $(FLOW_DIR)/report.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(SHIFT_SDC) MODE=shift \
		$(call layout,flow/report.tcl,$(FLOW_DIR)/report_shift.log)
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) MODE=func \
		$(call layout,flow/report.tcl,$(FLOW_DIR)/report_func.log)
	@grep -A14 'Final congestion report' $(FLOW_DIR)/report_func.log > $(REPORT_DIR)/place_congestion_summary.rpt

$(FLOW_DIR)/2_place.png: $(FLOW_DIR)/report.sha256
	$(call picture,$(FLOW_DIR)/2_place.def,$@,$(FLOW_DIR)/picture.log)

# ==============================================================================
# Floorplan check
# ==============================================================================

check-floorplan: $(FLOW_DIR)/2_place.odb
	python3 flow/check_floorplan.py $(FLOW_DIR)/2_place.def $(FLOW_DIR)/floorplan.json

# The check must refuse a layout with one macro turned by 90 degrees.
check-floorplan-bad: $(FLOW_DIR)/2_place.odb
	sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 E ;/' $(FLOW_DIR)/2_place.def > $(FLOW_DIR)/2_place_turned.def
	@if python3 flow/check_floorplan.py $(FLOW_DIR)/2_place_turned.def $(FLOW_DIR)/floorplan.json; then \
		echo "check-floorplan-bad: the turned macro was not found"; exit 1; \
	else \
		echo "check-floorplan-bad: the turned macro was refused, as it must be"; \
	fi

# ==============================================================================
# Equivalence
# ==============================================================================

equivalence: $(FLOW_DIR)/2_place.odb
	$(call equivalence,$(RTL_LIST),$(FLOW_DIR)/2_place.v,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equivalence)
