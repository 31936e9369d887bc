# ==============================================================================
# power.mk : Poppy runs of a layout's netlist for its activity
# ==============================================================================

POWER_SIM_CPUS    ?= 12-14
POWER_SIM_THREADS ?= 3
POWER_CELLS       := build/power/cells.v

POWER_SIM_MODELS = $(POWER_CELLS) sim/cells/ICGx1_ASAP7_75t_R.v $(shell grep -v '^//' sim/macros.f)

# Cell models without delays, written from the slow Liberty of each flavour
$(POWER_CELLS):
	@mkdir -p $(@D)
	taskset -c $(POWER_SIM_CPUS) $(SYNTH_TOOL) models $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $@ > $(@D)/models.log 2>&1 \
		|| { tail -5 $(@D)/models.log; false; }

# $(call workload_dump,NETLIST,TB_DIR,PLUSARGS,VCD,LOG): the bench on a netlist
# without delays, dumping the design under test alone. The dump is written as
# VCD.part and renamed by the caller once it has been checked.
define workload_dump
	@printf 'module cfw_dump;\n  initial begin\n    $$dumpfile("%s");\n    $$dumpvars(0, cfw_tb.dut);\n  end\nendmodule\n' \
		$4.part > $(basename $4)_dump.sv
	@taskset -c $(POWER_SIM_CPUS) /usr/bin/time -f '%e s wall, %M kB peak' -o $(basename $5).time \
		$(POPPY) sim $(POWER_SIM_MODELS) $1 +incdir+$2 $2/cfw_ref_model.sv $2/cfw_stim.sv $2/cfw_tb.sv \
		$(basename $4)_dump.sv --top cfw_tb --top cfw_dump --seed 1 --threads $(POWER_SIM_THREADS) $3 \
		> $5 2>&1; \
	status=$$?; grep '^BENCH [0-9PF]' $5; echo "simulation $$(cat $(basename $5).time)"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $5 && ! grep -q '^BENCH FAIL\|^ERROR' $5 \
		|| { echo "the workload run on $1 did not pass ($5)"; rm -f $4.part; false; }
endef
