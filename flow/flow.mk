# ==============================================================================
# flow.mk : layout targets from synthesis to GDS
# ==============================================================================

include tools/flow.mk

RTL_LIST   := rtl/files.f
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7

RTL_SOURCES = $(RTL_LIST) $(shell grep -vE '^\s*(#|//|$$)' $(RTL_LIST) 2>/dev/null)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) $(LEVEL_SETTINGS) $(LEVEL_SCRIPTS)

# A level other than the frozen one gives its own settings file, and may give
# synthesis a dump of the workload to choose its clock gates by
LEVEL_SETTINGS ?=
LEVEL_SCRIPTS  ?=
SYNTH_ACTIVITY ?=
export LEVEL_SETTINGS SYNTH_ACTIVITY

export FLOW_HOME

.PHONY: synth floorplan place cts groute route extract repair finish gds picture place-report cts-report \
        groute-report route-report views check-floorplan check-floorplan-bad equivalence equivalence-final FORCE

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
	$(call stamp,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_ACTIVITY))

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/cfw.v FORCE
	$(call stamp,$(SYNTH_DIR)/cfw.v $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/1_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) flow/scan.tcl flow/place.tcl)

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/2_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_place.odb $(FUNC_SDC) $(FLOW_COMMON) flow/cts.tcl)

$(FLOW_DIR)/groute.sha256: $(FLOW_DIR)/3_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_cts.odb $(FUNC_SDC) $(FLOW_COMMON) flow/groute.tcl)

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/4_groute.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_groute.odb $(FUNC_SDC) $(FLOW_COMMON) flow/route.tcl)

$(FLOW_DIR)/extract.sha256: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_route.odb $(FLOW_COMMON) flow/extract.tcl)

$(FLOW_DIR)/repair.sha256: $(FLOW_DIR)/5_route.spef FORCE
	$(call stamp,$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(FUNC_SDC) $(FLOW_COMMON) flow/repair.tcl)

$(FLOW_DIR)/finish.sha256: $(FLOW_DIR)/5_1_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_1_eco.odb $(FLOW_COMMON) flow/finish.tcl)

$(FLOW_DIR)/views.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FUNC_SDC) $(FLOW_COMMON) flow/views.tcl)

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_final.def flow/gds.py)

# Reports of a stage: $(FLOW_DIR)/STAGE.report.sha256
$(FLOW_DIR)/%.report.sha256: $(FLOW_DIR)/%.odb FORCE
	$(call stamp,$(FLOW_DIR)/$*.odb $(wildcard $(FLOW_DIR)/$*.spef) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
		flow/report.tcl flow/clock_report.tcl flow/image.tcl)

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
	@grep -E '^(outline|column|macro check|scan swap|bumps|supply check)' $(FLOW_DIR)/floorplan.log

place: $(FLOW_DIR)/2_place.odb

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/place.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	@grep -E '^(port band|scan stitch|constraint check|macro check|supply check)' $(FLOW_DIR)/place.log

# ==============================================================================
# Clock tree
# ==============================================================================

cts: $(FLOW_DIR)/3_cts.odb

$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/cts.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)
	@grep -E '^(macro clocks: [0-9]|constraint check|macro check|supply check)' $(FLOW_DIR)/cts.log

# ==============================================================================
# Routing
# ==============================================================================

groute: $(FLOW_DIR)/4_groute.odb

$(FLOW_DIR)/4_groute.odb: $(FLOW_DIR)/groute.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/groute.tcl,$(FLOW_DIR)/groute.log)
	@grep -E '^(global route|constraint check|macro check|supply check)' $(FLOW_DIR)/groute.log

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	@grep -E '^(route:|macro check|supply check)' $(FLOW_DIR)/route.log

# ==============================================================================
# Parasitics, repair on them and final layout
# ==============================================================================

extract: $(FLOW_DIR)/5_route.spef

$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/extract.sha256
	FLOW_RESULTS=$(FLOW_DIR) STAGE=5_route \
		$(call layout,flow/extract.tcl,$(FLOW_DIR)/extract.log)

repair: $(FLOW_DIR)/5_1_eco.odb

$(FLOW_DIR)/5_1_eco.odb: $(FLOW_DIR)/repair.sha256
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
		$(call layout,flow/repair.tcl,$(FLOW_DIR)/repair.log)
	@grep -E '^(eco:|macro check|supply check)' $(FLOW_DIR)/repair.log

finish: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.sha256
	FLOW_RESULTS=$(FLOW_DIR) \
		$(call layout,flow/finish.tcl,$(FLOW_DIR)/finish.log)
	@grep -E '^(finish:|macro check|supply check)' $(FLOW_DIR)/finish.log

gds: $(FLOW_DIR)/6_final.gds

# $(call merge_gds,DEF,GDS)
define merge_gds
	python3 flow/gds.py --def $1 --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
		--lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,--lef $(ASAP7_DIR)/lef/$(macro).lef) \
		$(foreach vt,L R SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fakeram_*' --allow-empty 'fakeregfile_*' --out $2
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.sha256
	$(call merge_gds,$(FLOW_DIR)/6_final.def,$@)

# ==============================================================================
# Hand-off views
# ==============================================================================

# The frozen layout's own views stay beside it, because build/handoff takes
# those of the layout that flow/handoff.mk is given.
VIEWS_DIR := $(FLOW_DIR)/views

views: $(VIEWS_DIR)/cfw_slow.lib $(VIEWS_DIR)/cfw_fast.lib

# The slow session also writes the abstract.
$(VIEWS_DIR)/cfw_%.lib: $(FLOW_DIR)/views.sha256
	@mkdir -p $(VIEWS_DIR)
	FLOW_RESULTS=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
		$(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)
	@grep -E '^views:' $(VIEWS_DIR)/views_$*.log

picture: $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.report.sha256
	IMAGE_ROUTED=1 IMAGE_RESOLUTION=0.4 $(call picture,$(FLOW_DIR)/6_final.def,$@,$(FLOW_DIR)/picture_final.log)

# ==============================================================================
# Reports
# ==============================================================================

# $(call stage_reports,STAGE): the shift and functional reports of a stage.
define stage_reports
	FLOW_RESULTS=$(FLOW_DIR) STAGE=$1 SDC_FILE=$(SHIFT_SDC) MODE=shift \
		$(call layout,flow/report.tcl,$(FLOW_DIR)/report_$1_shift.log)
	FLOW_RESULTS=$(FLOW_DIR) STAGE=$1 SDC_FILE=$(FUNC_SDC) MODE=func \
		$(call layout,flow/report.tcl,$(FLOW_DIR)/report_$1_func.log)
endef

# $(call show_reports,LABEL): the summaries and worst paths of a stage.
define show_reports
	@sed 's/^/shift  /' $(REPORT_DIR)/$1_shift_summary.rpt | grep -E 'wns|tns|scan_enable'
	@sed 's/^/func   /' $(REPORT_DIR)/$1_func_summary.rpt
	@head -6 $(REPORT_DIR)/$1_func_worst_paths.rpt
	@cat $(REPORT_DIR)/$1_func_tracker_paths.rpt
endef

place-report: $(REPORT_DIR)/place_func_summary.rpt $(FLOW_DIR)/2_place.png
	$(call show_reports,place)
	@cat $(REPORT_DIR)/place_congestion_summary.rpt

$(REPORT_DIR)/place_func_summary.rpt: $(FLOW_DIR)/2_place.report.sha256
	$(call stage_reports,2_place)
	@grep -A14 'Final congestion report' $(FLOW_DIR)/report_2_place_func.log > $(REPORT_DIR)/place_congestion_summary.rpt

$(FLOW_DIR)/2_place.png: $(FLOW_DIR)/2_place.report.sha256
	$(call picture,$(FLOW_DIR)/2_place.def,$@,$(FLOW_DIR)/picture.log)

cts-report: $(REPORT_DIR)/cts_func_summary.rpt
	$(call show_reports,cts)
	@cat $(REPORT_DIR)/cts_clocks.rpt

$(REPORT_DIR)/cts_func_summary.rpt: $(FLOW_DIR)/3_cts.report.sha256
	$(call stage_reports,3_cts)

groute-report: $(REPORT_DIR)/groute_func_summary.rpt
	$(call show_reports,groute)

$(REPORT_DIR)/groute_func_summary.rpt: $(FLOW_DIR)/4_groute.report.sha256
	$(call stage_reports,4_groute)

route-report: $(REPORT_DIR)/final_func_summary.rpt
	$(call show_reports,final)
	@cat $(REPORT_DIR)/final_clocks.rpt

$(REPORT_DIR)/final_func_summary.rpt: $(FLOW_DIR)/6_final.report.sha256
	$(call stage_reports,6_final)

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

equivalence-final: $(FLOW_DIR)/6_final.odb
	$(call equivalence,$(RTL_LIST),$(FLOW_DIR)/6_final.v,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equivalence_final)

# ==============================================================================
# Hold buffers
# ==============================================================================

# Hold buffers of a final layout by path class, with one line a buffer in
# hold_buffers.tsv, and the hold path through each buffer at both corners.
# HOLD_OUT may lie outside the layout's folder, which can then be read-only.
HOLD_FLOW ?= $(FLOW_DIR)
HOLD_OUT  ?= $(HOLD_FLOW)/reports
HOLD_LEFS  = $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,--lef $(ASAP7_DIR)/lef/$(macro).lef)

.PHONY: hold-buffers hold-buffers-bad hold-paths

hold-buffers:
	@mkdir -p $(HOLD_OUT)
	@python3 flow/hold_buffers.py $(HOLD_FLOW)/6_final.v $(HOLD_FLOW)/6_final.def $(HOLD_LEFS) \
		--list $(HOLD_OUT)/hold_buffers.tsv > $(HOLD_OUT)/hold_buffers.rpt; \
		status=$$?; cat $(HOLD_OUT)/hold_buffers.rpt; exit $$status

# The script must refuse the netlist with one hold buffer fed from a net that
# nothing drives.
hold-buffers-bad:
	@mkdir -p $(HOLD_OUT)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	u=re.sub(r'( hold\d+ \(\.A\()[^()]*\)', r'\1hold_input_undriven)', t, count=1); \
	sys.exit('no hold buffer found') if u == t else open(sys.argv[2], 'w').write(u)" \
		$(HOLD_FLOW)/6_final.v $(HOLD_OUT)/6_final_undriven.v
	@if python3 flow/hold_buffers.py $(HOLD_OUT)/6_final_undriven.v $(HOLD_FLOW)/6_final.def $(HOLD_LEFS) \
		> $(HOLD_OUT)/hold_buffers_undriven.log; then \
		echo "hold-buffers-bad: the undriven hold buffer was not found"; exit 1; \
	elif ! grep -q '^FAULT: net hold_input_undriven has 0 drivers' $(HOLD_OUT)/hold_buffers_undriven.log; then \
		cat $(HOLD_OUT)/hold_buffers_undriven.log; echo "hold-buffers-bad: the driver fault is missing"; exit 1; \
	else \
		grep '^FAULT' $(HOLD_OUT)/hold_buffers_undriven.log; \
		echo "hold-buffers-bad: the undriven hold buffer was refused, as it must be"; \
	fi

hold-paths: hold-buffers
	FLOW_RESULTS=$(HOLD_FLOW) SDC_FILE=$(FUNC_SDC) HOLD_LIST=$(HOLD_OUT)/hold_buffers.tsv \
		HOLD_PATHS=$(HOLD_OUT)/hold_paths.tsv HOLD_SUMMARY=$(HOLD_OUT)/hold_paths.rpt \
		$(call layout,flow/hold_paths.tcl,$(HOLD_OUT)/hold_paths.log)
	@grep '^hold paths:' $(HOLD_OUT)/hold_paths.log
	@cat $(HOLD_OUT)/hold_paths.rpt
