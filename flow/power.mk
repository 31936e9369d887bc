# ==============================================================================
# power.mk : power of a placed or routed stage at the workload
# ==============================================================================

# Usage, on the stage's own .odb and .v in a level's flow folder, with the
# testbench of that level's sources:
#
#   make power-report POWER_DIR=build/flow POWER_STAGE=2_place POWER_SRC=.
#   make power-report POWER_DIR=build/eco/flow POWER_STAGE=6_final POWER_SRC=build/eco/src
#   make power-scope-bad POWER_DIR=build/flow POWER_STAGE=2_place POWER_SRC=.
#
# POWER_STAGE is 2_place, 3_cts, 4_groute or 6_final. The report goes to
# POWER_DIR/reports/STAGE_power.rpt, with the per-instance table and the
# summary beside it. POWER_COMPARE=TABLE adds a comparison by class with
# another per-instance table, such as that of a sign-off run.
#
# The layout is taken as it stands, and no stage is rebuilt.

POWER_DIR     ?= $(FLOW_DIR)
POWER_STAGE   ?= 6_final
POWER_SRC     ?= .
POWER_TB      ?= $(POWER_SRC)/tb
POWER_ARGS    ?= +test=workload
POWER_SCOPE   ?= cfw_tb/dut
POWER_COMPARE ?=
POWER_CPUS    ?= 12-14
POWER_THREADS ?= 3

POWER_WORK    := $(POWER_DIR)/power
POWER_NETLIST := $(POWER_DIR)/$(POWER_STAGE).v
POWER_VCD     := $(POWER_WORK)/$(POWER_STAGE).vcd
POWER_PREFIX  := $(POWER_DIR)/reports/$(POWER_STAGE)_power
POWER_TABLE   := $(POWER_PREFIX)_instances.tsv
POWER_REPORT  := $(POWER_PREFIX).rpt

# Wires of the stages that have them
POWER_WIRES_4_groute := $(POWER_DIR)/4_groute.guide
POWER_WIRES_6_final  := $(POWER_DIR)/6_final.spef

POWER_BENCH = $(wildcard $(POWER_TB)/*.sv $(POWER_TB)/*.svh $(POWER_SRC)/tests/cases/*.hex)

.PHONY: power-report power-scope-bad

# ==============================================================================
# Content stamps
# ==============================================================================

$(POWER_WORK)/$(POWER_STAGE).activity.sha256: $(POWER_CELLS) FORCE
	$(call stamp,$(POWER_NETLIST) $(POWER_BENCH) $(POWER_SIM_MODELS) tools/power.mk)

$(POWER_WORK)/$(POWER_STAGE).power.sha256: $(POWER_VCD) macro-views FORCE
	$(call stamp,$(POWER_DIR)/$(POWER_STAGE).odb $(POWER_WIRES_$(POWER_STAGE)) $(POWER_NETLIST) \
		$(POWER_WORK)/$(POWER_STAGE).activity.sha256 $(wildcard build/views/*.lib) $(FUNC_SDC) $(FLOW_COMMON) \
		flow/power.tcl flow/power_breakdown.py)

# ==============================================================================
# Activity
# ==============================================================================

# The dump must reach the bench's last core cycle, so that the power is
# averaged over the whole workload and not over a run cut short.
$(POWER_VCD): $(POWER_WORK)/$(POWER_STAGE).activity.sha256
	$(call workload_dump,$(POWER_NETLIST),$(POWER_TB),$(POWER_ARGS),$@,$(POWER_WORK)/$(POWER_STAGE)_sim.log)
	@python3 -c "import os,re,sys; \
	log=open(sys.argv[2]).read(); \
	period=float(re.search(r'^BENCH test .* period ([0-9.]+) ns', log, re.M).group(1)); \
	cycles=int(re.search(r'^BENCH \d+ cases, (\d+) core cycles', log, re.M).group(1)); \
	dump=open(sys.argv[1], 'rb'); head=dump.read(1 << 16).decode(); \
	number, unit=re.search(r'timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\b', head).groups(); \
	step=int(number) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}[unit]; \
	dump.seek(max(0, os.path.getsize(sys.argv[1]) - (1 << 16))); \
	times=re.findall(r'^#(\d+)', dump.read().decode(), re.M); \
	end=int(times[-1]) * step if times else 0.0; \
	print(f'activity: dump to {end:.1f} ns, bench {cycles} core cycles of {period:.3f} ns'); \
	sys.exit(0 if end + period >= cycles * period > 0 else 'the dump does not cover the run')" \
		$@.part $(POWER_WORK)/$(POWER_STAGE)_sim.log || { rm -f $@.part; false; }
	@mv $@.part $@

# ==============================================================================
# Power
# ==============================================================================

$(POWER_TABLE) power-scope-bad: PINNED := taskset -c $(POWER_CPUS)
$(POWER_TABLE) power-scope-bad: THREADS := $(POWER_THREADS)

# $(call power_run,VCD,LABEL)
power_run = FLOW_RESULTS=$(POWER_DIR) STAGE=$(POWER_STAGE) SDC_FILE=$(FUNC_SDC) MACRO_VIEWS=build/views \
	POWER_VCD=$1 POWER_SCOPE=$(POWER_SCOPE) POWER_LABEL=$2 \
	$(call layout,flow/power.tcl,$(POWER_WORK)/power_$2.log)

$(POWER_TABLE): $(POWER_WORK)/$(POWER_STAGE).power.sha256
	$(call power_run,$(POWER_VCD),$(POWER_STAGE))
	@grep -E '^power (annotation|table):' $(POWER_WORK)/power_$(POWER_STAGE).log
	@echo "power run $$(cat $(POWER_WORK)/power_$(POWER_STAGE).time)"

$(POWER_REPORT): $(POWER_TABLE) FORCE
	python3 flow/power_breakdown.py $(POWER_TABLE) $(POWER_NETLIST) --out $@ \
		$(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) > /dev/null

power-report: $(POWER_REPORT)
	@sed -n '/^Total/p;/^stage/,$$p' $(POWER_PREFIX)_summary.rpt
	@sed -n '1,/^block cells in all/p;/^Against/,$$p' $(POWER_REPORT)

# ==============================================================================
# Annotation check
# ==============================================================================

# The check must refuse a dump whose design lies one scope below the one
# named, so that no pin of the layout finds its signal.
power-scope-bad: $(POWER_VCD) macro-views
	@header=$$(grep -n -m1 '^\$$enddefinitions' $(POWER_VCD) | cut -d: -f1); \
	test -n "$$header" && grep -q '^\$$scope module dut \$$end$$' <(head -n $$header $(POWER_VCD)) \
		|| { echo "power-scope-bad: no dut scope in $(POWER_VCD)"; exit 1; }; \
	{ head -n $$((header - 1)) $(POWER_VCD) | sed 's/^\$$scope module dut \$$end$$/&\n$$scope module core $$end/'; \
	  echo '$$upscope $$end'; tail -n +$$header $(POWER_VCD); } > $(POWER_WORK)/$(POWER_STAGE)_nested.vcd
	@if $(call power_run,$(POWER_WORK)/$(POWER_STAGE)_nested.vcd,$(POWER_STAGE)_nested); then \
		echo "power-scope-bad: the nested dump was not refused"; exit 1; \
	elif grep -q 'power annotation:' $(POWER_WORK)/power_$(POWER_STAGE)_nested.log; then \
		grep -o 'power annotation:.*' $(POWER_WORK)/power_$(POWER_STAGE)_nested.log | head -1; \
		rm -f $(POWER_WORK)/$(POWER_STAGE)_nested.vcd; \
		echo "power-scope-bad: the nested dump was refused by the annotation check, as it must be"; \
	else \
		echo "power-scope-bad: the run failed before the annotation check"; exit 1; \
	fi
