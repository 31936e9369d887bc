# ==============================================================================
# handoff.mk : views for the die integrator from a final layout
# ==============================================================================

# The late change's layout by default, and HANDOFF_FROM=build/flow names the
# frozen one. The source folder is only read, so its final stage must be built
# first.
HANDOFF_FROM ?= build/eco/flow
HANDOFF_DIR  := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work

HANDOFF_CORNERS := slow fast
HANDOFF_FILES   := cfw.gds cfw.lef cfw.v \
	$(foreach corner,$(HANDOFF_CORNERS),cfw_$(corner).lib cfw_$(corner).spef) \
	func.sdc shift.sdc \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc)) \
	west_pin_order.txt

HANDOFF_SCRIPTS := flow/views.tcl flow/resolve_sdc.tcl flow/pin_order.tcl flow/boundary_paths.tcl

# The layout's own GDS, unless the rebuild check names a fresh stream
HANDOFF_GDS ?= $(HANDOFF_FROM)/6_final.gds

# The committed west pin order of the layout, which its pins must follow
HANDOFF_PIN_ORDER ?= doc/west_pin_order.txt

# Largest difference between a model figure and the flat timing of its path
MODEL_LIMIT_PS := 5

.PHONY: handoff handoff-views handoff-compare handoff-compare-bad handoff-pins-bad handoff-readback \
        handoff-stable handoff-stable-bad

# The views of every release: 1.0, the ECO layout, here, 1.1, the low-power
# revision, by lp/lp.mk, 1.2, the 256-tag derivative, by t256/t256.mk, 1.3,
# the metal ECO on the spare base, by t256_metal/t256_metal.mk, and 1.4, the
# speed grade, by t256_fast/t256_fast.mk
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-lp
	$(MAKE) --no-print-directory handoff-t256
	$(MAKE) --no-print-directory handoff-t256-metal
	$(MAKE) --no-print-directory handoff-t256-fast

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) handoff-compare handoff-readback \
         handoff-compare-bad handoff-pins-bad
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) boundary_paths.txt > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) views of $(HANDOFF_FROM) in $(HANDOFF_DIR)"

# ==============================================================================
# Source layout
# ==============================================================================

$(HANDOFF_WORK)/inputs.sha256: FORCE
	@test -f $(HANDOFF_FROM)/6_final.odb || { echo "handoff: no final layout in $(HANDOFF_FROM)"; false; }
	$(call stamp,$(addprefix $(HANDOFF_FROM)/6_final.,odb spef v) $(HANDOFF_GDS) $(FUNC_SDC) $(SHIFT_SDC) \
		$(HANDOFF_PIN_ORDER) $(FLOW_COMMON) $(HANDOFF_SCRIPTS))

# ==============================================================================
# Layout views
# ==============================================================================

$(HANDOFF_DIR)/cfw.gds: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/cfw.v: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_FROM)/6_final.v $@

# The flow extracts once, with the kit's one set of rules, so both corners
# receive the same parasitics.
$(HANDOFF_DIR)/cfw_%.spef: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_FROM)/6_final.spef $@

# ==============================================================================
# Abstract and timing models
# ==============================================================================

# Each corner has a session of its own, and the slow one also writes the abstract.
$(HANDOFF_WORK)/cfw_%.lib: $(HANDOFF_WORK)/inputs.sha256
	FLOW_RESULTS=$(HANDOFF_FROM) SDC_FILE=$(FUNC_SDC) CORNER=$* VIEWS_DIR=$(HANDOFF_WORK) \
		$(call layout,flow/views.tcl,$(HANDOFF_WORK)/views_$*.log)
	@grep -E '^views:' $(HANDOFF_WORK)/views_$*.log

$(HANDOFF_WORK)/cfw.lef: $(HANDOFF_WORK)/cfw_slow.lib
	@test -s $@

# Only a pattern names the work copies, which make would otherwise delete.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/cfw_$(corner).lib)

$(HANDOFF_DIR)/cfw_%.lib: $(HANDOFF_WORK)/cfw_%.lib
	cp $< $@

$(HANDOFF_DIR)/cfw.lef: $(HANDOFF_WORK)/cfw.lef
	cp $< $@

handoff-readback: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cfw_$(corner).lib)
	@for model in $^; do \
		log=$(HANDOFF_WORK)/read_$$(basename $$model .lib).log; \
		MODEL=$$model $(PINNED) sta -no_init -no_splash -exit flow/read_model.tcl > $$log 2>&1 \
			|| { cat $$log; exit 1; }; \
		grep -E '^(read back|Warning)' $$log; \
	done

# ==============================================================================
# Constraints
# ==============================================================================

$(HANDOFF_DIR)/func.sdc: $(FUNC_SDC)
	cp $< $@

$(HANDOFF_DIR)/shift.sdc: $(SHIFT_SDC)
	cp $< $@

# $(call resolve_sdc,MODE,CORNER,SDC)
resolve_sdc = FLOW_RESULTS=$(HANDOFF_FROM) SDC_FILE=$3 CORNER=$2 RESOLVED_SDC=$(HANDOFF_DIR)/$1_$2.sdc \
	$(call layout,flow/resolve_sdc.tcl,$(HANDOFF_WORK)/resolve_$1_$2.log) \
	&& grep -E '^resolve:' $(HANDOFF_WORK)/resolve_$1_$2.log

$(HANDOFF_DIR)/func_%.sdc: $(HANDOFF_WORK)/inputs.sha256
	$(call resolve_sdc,func,$*,$(FUNC_SDC))

$(HANDOFF_DIR)/shift_%.sdc: $(HANDOFF_WORK)/inputs.sha256
	$(call resolve_sdc,shift,$*,$(SHIFT_SDC))

# ==============================================================================
# West pin order
# ==============================================================================

# $(call pin_order,ORDER_FILE,LOG)
pin_order = FLOW_RESULTS=$(HANDOFF_FROM) PIN_ORDER=$1 $(call layout,flow/pin_order.tcl,$2)

$(HANDOFF_DIR)/west_pin_order.txt: $(HANDOFF_WORK)/inputs.sha256
	$(call pin_order,$(HANDOFF_PIN_ORDER),$(HANDOFF_WORK)/pin_order.log)
	@grep -E '^pin order:' $(HANDOFF_WORK)/pin_order.log
	cp $(HANDOFF_PIN_ORDER) $@

# The check must refuse the committed order with its first two pins swapped.
handoff-pins-bad: $(HANDOFF_WORK)/inputs.sha256
	sed '3{h;d};4G' $(HANDOFF_PIN_ORDER) > $(HANDOFF_WORK)/west_pin_order_swapped.txt
	@if $(call pin_order,$(HANDOFF_WORK)/west_pin_order_swapped.txt,$(HANDOFF_WORK)/pin_order_bad.log); then \
		echo "handoff-pins-bad: the swapped pins were not found"; exit 1; \
	elif grep -q 'pin order: [0-9]* differences' $(HANDOFF_WORK)/pin_order_bad.log; then \
		echo "handoff-pins-bad: the swapped pins were refused, as they must be"; \
	else \
		echo "handoff-pins-bad: the check stopped before comparing"; exit 1; \
	fi

# ==============================================================================
# Model against flat timing
# ==============================================================================

# Flat timing under the constraints that the model of the corner was written from
$(HANDOFF_WORK)/boundary_%.txt: $(HANDOFF_WORK)/cfw_%.lib
	FLOW_RESULTS=$(HANDOFF_FROM) SDC_FILE=$(HANDOFF_WORK)/func_$*.sdc CORNER=$* FIGURES=$@ \
		$(call layout,flow/boundary_paths.tcl,$(HANDOFF_WORK)/boundary_$*.log)

HANDOFF_COMPARED := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cfw_$(corner).lib $(HANDOFF_WORK)/boundary_$(corner).txt)

handoff-compare: $(HANDOFF_COMPARED) flow/compare_model.py
	python3 flow/compare_model.py --limit $(MODEL_LIMIT_PS) --source $(HANDOFF_FROM) --out $(HANDOFF_DIR)/boundary_paths.txt \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/cfw_$(corner).lib $(HANDOFF_WORK)/boundary_$(corner).txt)

# The comparison must refuse each corner's flat timing against the other
# corner's model, by its limit and not by an error.
handoff-compare-bad: $(HANDOFF_COMPARED) flow/compare_model.py
	@python3 flow/compare_model.py --limit $(MODEL_LIMIT_PS) --source $(HANDOFF_FROM) \
		--out $(HANDOFF_WORK)/boundary_paths_swapped.txt \
		--corner slow $(HANDOFF_DIR)/cfw_fast.lib $(HANDOFF_WORK)/boundary_slow.txt \
		--corner fast $(HANDOFF_DIR)/cfw_slow.lib $(HANDOFF_WORK)/boundary_fast.txt > /dev/null; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "handoff-compare-bad: the swapped models were refused, as they must be"; \
	else \
		echo "handoff-compare-bad: the swapped models were not refused by the limit (exit $$status)"; exit 1; \
	fi

# ==============================================================================
# Rebuild check
# ==============================================================================

# Release 1.3's views are built twice from its final layout, each time with a
# GDS streamed again from the final DEF, and every view must come out byte for
# byte the same. The layout must be built first.
STABLE_DIR  := build/handoff_stable
STABLE_FROM  = $(T256_METAL_FLOW)
STABLE_VARS  = HANDOFF_FROM=$(STABLE_FROM) HANDOFF_PIN_ORDER=doc/west_pin_order_t256.txt \
	$(T256_SPARE_VARS) FLOW_DIR=$(STABLE_FROM)

# $(call stable_build,NAME)
define stable_build
	@mkdir -p $(STABLE_DIR)
	$(call merge_gds,$(STABLE_FROM)/6_final.def,$(STABLE_DIR)/$1.gds) > $(STABLE_DIR)/$1_gds.log 2>&1 \
		|| { tail -5 $(STABLE_DIR)/$1_gds.log; false; }
	$(MAKE) --no-print-directory handoff-views $(STABLE_VARS) \
		HANDOFF_GDS=$(STABLE_DIR)/$1.gds HANDOFF_DIR=$(STABLE_DIR)/$1 > $(STABLE_DIR)/$1.log 2>&1 \
		|| { tail -20 $(STABLE_DIR)/$1.log; false; }
	@tail -1 $(STABLE_DIR)/$1.log
endef

handoff-stable: flow/same_views.py
	rm -rf $(STABLE_DIR)
	$(call stable_build,first)
	$(call stable_build,second)
	python3 flow/same_views.py $(STABLE_DIR)/first $(STABLE_DIR)/second

# The check must refuse the second build with the date of its GDS library set
# to the time of writing, as the GDS writer once did. The other views are
# linked, and the GDS is written anew so that the second build keeps its own.
handoff-stable-bad: handoff-stable
	rm -rf $(STABLE_DIR)/dated && mkdir $(STABLE_DIR)/dated
	find $(STABLE_DIR)/second -maxdepth 1 -type f ! -name cfw.gds -exec ln -t $(STABLE_DIR)/dated {} +
	python3 -c "import struct,sys,time; data=bytearray(open(sys.argv[1],'rb').read()); \
	sys.exit('no library header at byte 6') if data[6:10] != bytes.fromhex('001c0102') else None; \
	now=time.localtime()[:6]; data[10:34]=struct.pack('>12h', *now, *now); \
	open(sys.argv[2],'wb').write(data)" $(STABLE_DIR)/second/cfw.gds $(STABLE_DIR)/dated/cfw.gds
	@if python3 flow/same_views.py $(STABLE_DIR)/first $(STABLE_DIR)/dated > $(STABLE_DIR)/dated.log; then \
		echo "handoff-stable-bad: the dated GDS was not found"; exit 1; \
	elif grep -q '^FAULT cfw.gds:' $(STABLE_DIR)/dated.log; then \
		grep '^FAULT' $(STABLE_DIR)/dated.log; \
		echo "handoff-stable-bad: the dated GDS was refused, as it must be"; \
	else \
		cat $(STABLE_DIR)/dated.log; echo "handoff-stable-bad: the check stopped before comparing"; exit 1; \
	fi

# ==============================================================================
# Release 1.3
# ==============================================================================

.PHONY: handoff-t256-metal

# The metal ECO keeps the spare base's die and pins, which are release 1.2's
handoff-t256-metal: t256-metal
	$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(T256_METAL_FLOW) HANDOFF_DIR=build/handoff_t256_metal \
		HANDOFF_PIN_ORDER=doc/west_pin_order_t256.txt $(T256_SPARE_VARS) FLOW_DIR=$(T256_METAL_FLOW)
