# ============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# ============================================================================

SIM_BUILD    ?= build/sim
SIM_THREADS  ?= 4
VERILATOR    ?= verilator
POPPY        ?= poppy
PERIOD_NS    ?= 1

# $error stops Verilator at the first mismatch; raise the limit to see more
SIM_ERRLIMIT ?= 1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES    = $(shell grep -v '^//' rtl/files.f)
MODEL_FILES  = $(shell grep -v '^//' sim/macros.f) $(wildcard sim/cells/*.v)
TB_FILES     = tb/cfw_ref_model.sv tb/cfw_stim.sv tb/cfw_tb.sv
TB_DEPS      = $(TB_FILES) tb/cfw_tb_tests.svh tb/cfw_tb_commit.svh $(wildcard tests/cases/*.hex)

# Defines of the bench, such as CFW_TB_TAGS=256 for the 256-tag derivative
BENCH_DEFINES ?=

VL_BASE      = --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix +define+,$(BENCH_DEFINES))
VL_FLAGS     = $(VL_BASE) --top-module cfw_tb +incdir+tb -j $(SIM_THREADS) \
               --output-split 20000 --output-split-cfuncs 2000

# ----------------------------------------------------------------------------
# Runs: the plusargs of each, as sign-off runs them
# ----------------------------------------------------------------------------

BENCH_RUNS   = workload latency random1 random2 review1 review2 review3 review4 \
               reset_core reset_reg tables commit_wait

ARGS_workload    = +test=workload
ARGS_latency     = +test=latency
ARGS_random1     = +test=random +seed=1
ARGS_random2     = +test=random +seed=2
ARGS_review1     = +test=review1
ARGS_review2     = +test=review2
ARGS_review3     = +test=review3
ARGS_review4     = +test=review4
ARGS_reset_core  = +test=reset_core
ARGS_reset_reg   = +test=reset_reg
ARGS_tables      = +test=tables
ARGS_commit_wait = +test=commit_wait

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(SIM_BUILD)/vl/Vcfw_tb: $(TB_DEPS) $(RTL_FILES) $(MODEL_FILES)
	@mkdir -p $(SIM_BUILD)/vl
	$(VERILATOR) $(VL_FLAGS) --Mdir $(SIM_BUILD)/vl $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) \
	  > $(SIM_BUILD)/vl/build.log 2>&1 || (tail -40 $(SIM_BUILD)/vl/build.log; exit 1)

bench-%: $(SIM_BUILD)/vl/Vcfw_tb
	@mkdir -p $(SIM_BUILD)/runs
	@/usr/bin/time -f "bench-$* wall %e s" $(SIM_BUILD)/vl/Vcfw_tb $(ARGS_$*) \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) \
	  > $(SIM_BUILD)/runs/$*.log 2>&1; \
	  status=$$?; grep "^BENCH [0-9]\|wall\|^FIGURE" $(SIM_BUILD)/runs/$*.log; \
	  grep -v "^- \|wall" $(SIM_BUILD)/runs/$*.log | tail -1 | grep -q "^BENCH PASS" || exit 1

bench: $(SIM_BUILD)/vl/Vcfw_tb
	@fail=0; for r in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$r || fail=1; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Poppy, four states: no control output unknown after reset
# ----------------------------------------------------------------------------

POPPY_RUNS   ?= $(BENCH_RUNS)

$(SIM_BUILD)/poppy/files.f: $(TB_DEPS) $(RTL_FILES) $(MODEL_FILES)
	@mkdir -p $(SIM_BUILD)/poppy
	@echo "+incdir+tb" > $@
	@for d in $(BENCH_DEFINES); do echo "+define+$$d" >> $@; done
	@for f in $(MODEL_FILES) $(RTL_FILES) $(TB_FILES); do echo $$f >> $@; done

poppy-%: $(SIM_BUILD)/poppy/files.f
	@/usr/bin/time -f "poppy-$* wall %e s" $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top cfw_tb \
	  --seed 1 --threads $(SIM_THREADS) $(ARGS_$*) +period_ns=$(PERIOD_NS) \
	  > $(SIM_BUILD)/poppy/$*.log 2>&1; \
	  status=$$?; grep "^BENCH [0-9PF]\|wall" $(SIM_BUILD)/poppy/$*.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(SIM_BUILD)/poppy/$*.log && \
	  ! grep -q "^BENCH FAIL\|^ERROR" $(SIM_BUILD)/poppy/$*.log

bench-four-state: $(SIM_BUILD)/poppy/files.f
	@fail=0; for r in $(POPPY_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) poppy-$$r || fail=1; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Other tracker sizes, outside sign-off, through a wrapper top
# ----------------------------------------------------------------------------

TAGS_SIZES   = 192 256

$(SIM_BUILD)/tags%/Vcfw_tb: $(TB_DEPS) tb/cfw_tags_wrap.sv $(RTL_FILES) $(MODEL_FILES)
	@mkdir -p $(SIM_BUILD)/tags$*
	$(VERILATOR) $(VL_FLAGS) --Mdir $(SIM_BUILD)/tags$* +define+CFW_TB_TAGS=$* \
	  +define+CFW_TB_WRAPPER=cfw_tags_wrap $(MODEL_FILES) $(RTL_FILES) tb/cfw_tags_wrap.sv $(TB_FILES) \
	  > $(SIM_BUILD)/tags$*/build.log 2>&1 || (tail -40 $(SIM_BUILD)/tags$*/build.log; exit 1)

bench-tags: $(foreach n,$(TAGS_SIZES),$(SIM_BUILD)/tags$(n)/Vcfw_tb)
	@fail=0; for n in $(TAGS_SIZES); do for t in tags review4; do \
	  /usr/bin/time -f "bench-tags $$n $$t wall %e s" $(SIM_BUILD)/tags$$n/Vcfw_tb +test=$$t \
	    +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/tags$$n/$$t.log 2>&1; \
	  grep "^BENCH [0-9]\|wall" $(SIM_BUILD)/tags$$n/$$t.log; \
	  grep -v "^- \|wall" $(SIM_BUILD)/tags$$n/$$t.log | tail -1 | grep -q "^BENCH PASS" || fail=1; \
	done; done; exit $$fail

# ----------------------------------------------------------------------------
# Outstanding snoop tags across a core reset, on the RTL of any files.f
# ----------------------------------------------------------------------------

RESET_TAGS_LIST  ?= rtl/files.f
RESET_TAGS_RTL    = $(shell grep -v '^//' $(RESET_TAGS_LIST))
RESET_TAGS_TB     = tests/cfw_reset_tags_tb.sv
RESET_TAGS_BUILD  = $(SIM_BUILD)/reset_tags_$(subst /,_,$(patsubst %/files.f,%,$(RESET_TAGS_LIST)))

$(RESET_TAGS_BUILD)/Vcfw_reset_tags_tb: $(RESET_TAGS_TB) $(RESET_TAGS_LIST) $(RESET_TAGS_RTL) $(MODEL_FILES)
	@mkdir -p $(RESET_TAGS_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_reset_tags_tb -j $(SIM_THREADS) --Mdir $(RESET_TAGS_BUILD) \
	  $(MODEL_FILES) $(RESET_TAGS_RTL) $(RESET_TAGS_TB) \
	  > $(RESET_TAGS_BUILD)/build.log 2>&1 || (tail -40 $(RESET_TAGS_BUILD)/build.log; exit 1)

bench-reset-tags: $(RESET_TAGS_BUILD)/Vcfw_reset_tags_tb
	@/usr/bin/time -f "bench-reset-tags wall %e s" $< \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(RESET_TAGS_BUILD)/run.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(RESET_TAGS_BUILD)/run.log; \
	  grep -v "^- \|wall" $(RESET_TAGS_BUILD)/run.log | tail -1 | grep -q "^BENCH PASS" || exit 1

.PHONY: bench bench-four-state bench-tags bench-reset-tags

# ----------------------------------------------------------------------------
# Workload dump, which synthesis reads to choose clock gates
# ----------------------------------------------------------------------------

activity: $(SIM_BUILD)/workload.vcd

$(SIM_BUILD)/workload.vcd: $(SIM_BUILD)/poppy/files.f
	@$(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top cfw_tb --seed 1 --threads $(SIM_THREADS) \
	  $(ARGS_workload) +period_ns=$(PERIOD_NS) -vcd $@.new > $(SIM_BUILD)/workload_vcd.log 2>&1; \
	  status=$$?; grep "^BENCH [0-9PF]" $(SIM_BUILD)/workload_vcd.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(SIM_BUILD)/workload_vcd.log || { rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: activity
