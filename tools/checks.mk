# ==============================================================================
# checks.mk : own sign-off scripts that call the simulator
# ==============================================================================

CHECK_DIR    ?= build/checks
SCAN_NETLIST ?= $(FLOW_DIR)/2_place.v
SCAN_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.rpt
CHECK_CPUS   ?= 8-13

CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7_LIBS)/asap7sc7p5t_$(group)))

SCAN_MODELS = $(CHECK_DIR)/cells.v sim/cells/ICGx1_ASAP7_75t_R.v $(shell grep -v '^//' sim/macros.f)

.PHONY: scan-shift scan-shift-broken

# Cell models without delays, written from the slow Liberty of each flavour
$(CHECK_DIR)/cells.v:
	@mkdir -p $(@D)
	$(SYNTH_TOOL) models $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $@ > $(CHECK_DIR)/models.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/models.log; false; }

$(CHECK_DIR)/scan_shift_tb.sv: $(SCAN_REPORT) checks/scan_shift_bench.py
	@mkdir -p $(@D)
	python3 checks/scan_shift_bench.py $(SCAN_REPORT) $@

# $(call scan_run,NETLIST,LOG)
scan_run = taskset -c $(CHECK_CPUS) poppy sim $(SCAN_MODELS) $1 $(CHECK_DIR)/scan_shift_tb.sv \
	--top scan_shift_tb --seed 1 > $2 2>&1; status=$$?; grep '^SCAN' $2; \
	test $$status -eq 0 && tail -1 $2 | grep -q '^SCAN PASS'

scan-shift: $(CHECK_DIR)/cells.v $(CHECK_DIR)/scan_shift_tb.sv
	@$(call scan_run,$(SCAN_NETLIST),$(CHECK_DIR)/scan_shift.log)

# The same bench must fail when one scan input of the netlist is tied low
scan-shift-broken: $(CHECK_DIR)/cells.v $(CHECK_DIR)/scan_shift_tb.sv
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	u=re.sub(r'\.SI\(([^()]*)\)', '.SI(1\'b0)', t, count=1); \
	sys.exit('no scan input found') if u == t else open(sys.argv[2],'w').write(u)" \
		$(SCAN_NETLIST) $(CHECK_DIR)/broken.v
	@if $(call scan_run,$(CHECK_DIR)/broken.v,$(CHECK_DIR)/scan_shift_broken.log); then \
		echo "scan-shift-broken: a broken chain passed"; exit 1; \
	else \
		echo "scan-shift-broken: the broken chain was found, as it must be"; \
	fi
