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

# ----------------------------------------------------------------------------
# Clears that meet events, LINK write timing and reg_irq, on the RTL of any
# files.f
# ----------------------------------------------------------------------------

IRQ_LINK_LIST    ?= rtl/files.f
IRQ_LINK_RTL      = $(shell grep -v '^//' $(IRQ_LINK_LIST))
IRQ_LINK_TB       = tests/cfw_irq_link_tb.sv
IRQ_LINK_TREE     = $(subst /,_,$(patsubst %/files.f,%,$(IRQ_LINK_LIST)))
IRQ_LINK_BUILD    = $(SIM_BUILD)/irq_link_$(IRQ_LINK_TREE)

$(IRQ_LINK_BUILD)/Vcfw_irq_link_tb: $(IRQ_LINK_TB) $(IRQ_LINK_LIST) $(IRQ_LINK_RTL) $(MODEL_FILES)
	@mkdir -p $(IRQ_LINK_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_irq_link_tb -j $(SIM_THREADS) --Mdir $(IRQ_LINK_BUILD) \
	  $(MODEL_FILES) $(IRQ_LINK_RTL) $(IRQ_LINK_TB) \
	  > $(IRQ_LINK_BUILD)/build.log 2>&1 || (tail -40 $(IRQ_LINK_BUILD)/build.log; exit 1)

bench-irq-link: $(IRQ_LINK_BUILD)/Vcfw_irq_link_tb
	@/usr/bin/time -f "bench-irq-link wall %e s" $< \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(IRQ_LINK_BUILD)/run.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(IRQ_LINK_BUILD)/run.log; \
	  grep -v "^- \|wall" $(IRQ_LINK_BUILD)/run.log | tail -1 | grep -q "^BENCH PASS" || exit 1

# The bench must fail on each mutant of tests/cfw_irq_link_bad_*.sed, a sed
# script whose first line names the RTL file that it edits in a copy of the
# tree; a script that changes nothing fails the target.
IRQ_LINK_MUTANTS  = $(sort $(wildcard tests/cfw_irq_link_bad_*.sed))
IRQ_LINK_BAD      = $(SIM_BUILD)/irq_link_bad_$(IRQ_LINK_TREE)

bench-irq-link-bad: $(IRQ_LINK_TB) $(IRQ_LINK_LIST) $(IRQ_LINK_RTL) $(MODEL_FILES) $(IRQ_LINK_MUTANTS)
	@fail=0; for script in $(IRQ_LINK_MUTANTS); do \
	  name=$$(basename $$script .sed); dir=$(IRQ_LINK_BAD)/$$name; \
	  file=$$(sed -n '1s/^# \([A-Za-z0-9_]*\.sv\):.*/\1/p' $$script); \
	  original=$$(for f in $(IRQ_LINK_RTL); do echo $$f; done | grep "\(^\|/\)$$file$$"); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(IRQ_LINK_RTL) $$dir/rtl/; \
	  if [ -z "$$file" ] || [ -z "$$original" ]; then \
	    echo "bench-irq-link-bad: $$name names no RTL file of $(IRQ_LINK_LIST)"; fail=1; continue; fi; \
	  sed -f $$script $$original > $$dir/rtl/$$file; \
	  if cmp -s $$original $$dir/rtl/$$file; then \
	    echo "bench-irq-link-bad: $$name did not change $$file"; fail=1; continue; fi; \
	  $(VERILATOR) $(VL_BASE) --top-module cfw_irq_link_tb -j $(SIM_THREADS) --Mdir $$dir/obj \
	    $(MODEL_FILES) $(addprefix $$dir/rtl/,$(notdir $(IRQ_LINK_RTL))) $(IRQ_LINK_TB) > $$dir/build.log 2>&1 || \
	    { tail -40 $$dir/build.log; echo "bench-irq-link-bad: $$name did not build"; fail=1; continue; }; \
	  $$dir/obj/Vcfw_irq_link_tb +verilator+error+limit+100 +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if grep -v "^- " $$dir/run.log | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench-irq-link-bad: the mutant $$name was not found"; fail=1; \
	  else \
	    echo "bench-irq-link-bad: the mutant $$name was refused, as it must be ($$(grep -c '^ERROR' $$dir/run.log) errors)"; \
	  fi; \
	done; exit $$fail

.PHONY: bench bench-four-state bench-tags bench-reset-tags bench-irq-link bench-irq-link-bad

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

# ----------------------------------------------------------------------------
# Snoops of one tracker bank and tags at the limit, on the 256-tag
# derivative's RTL of any files.f
# ----------------------------------------------------------------------------

SNOOP_BANKS_LIST   ?= build/t256/src/files.f
SNOOP_BANKS_RTL     = $(shell grep -v '^//' $(SNOOP_BANKS_LIST))
SNOOP_BANKS_TB      = tests/cfw_snoop_banks_tb.sv
SNOOP_BANKS_TREE    = $(subst /,_,$(patsubst %/files.f,%,$(SNOOP_BANKS_LIST)))
SNOOP_BANKS_BUILD   = $(SIM_BUILD)/snoop_banks_$(SNOOP_BANKS_TREE)

$(SNOOP_BANKS_BUILD)/Vcfw_snoop_banks_tb: $(SNOOP_BANKS_TB) $(SNOOP_BANKS_LIST) $(SNOOP_BANKS_RTL) $(MODEL_FILES)
	@mkdir -p $(SNOOP_BANKS_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_snoop_banks_tb -j $(SIM_THREADS) --Mdir $(SNOOP_BANKS_BUILD) \
	  $(MODEL_FILES) $(SNOOP_BANKS_RTL) $(SNOOP_BANKS_TB) \
	  > $(SNOOP_BANKS_BUILD)/build.log 2>&1 || (tail -40 $(SNOOP_BANKS_BUILD)/build.log; exit 1)

bench-snoop-banks: $(SNOOP_BANKS_BUILD)/Vcfw_snoop_banks_tb
	@/usr/bin/time -f "bench-snoop-banks wall %e s" $< \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(SNOOP_BANKS_BUILD)/run.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(SNOOP_BANKS_BUILD)/run.log; \
	  grep -v "^- \|wall" $(SNOOP_BANKS_BUILD)/run.log | tail -1 | grep -q "^BENCH PASS" || exit 1

# The bench must fail on each mutant of tests/cfw_snoop_banks_bad_*.sed, whose
# first line names the RTL file that it edits in a copy of the tree; a script
# that changes nothing fails the target.
SNOOP_BANKS_MUTANTS = $(sort $(wildcard tests/cfw_snoop_banks_bad_*.sed))
SNOOP_BANKS_BAD     = $(SIM_BUILD)/snoop_banks_bad_$(SNOOP_BANKS_TREE)

bench-snoop-banks-bad: $(SNOOP_BANKS_TB) $(SNOOP_BANKS_LIST) $(SNOOP_BANKS_RTL) $(MODEL_FILES) $(SNOOP_BANKS_MUTANTS)
	@fail=0; test -n "$(SNOOP_BANKS_MUTANTS)" || { echo "bench-snoop-banks-bad: no mutant scripts"; exit 1; }; \
	for script in $(SNOOP_BANKS_MUTANTS); do \
	  name=$$(basename $$script .sed); dir=$(SNOOP_BANKS_BAD)/$$name; \
	  file=$$(sed -n '1s/^# \([A-Za-z0-9_]*\.sv\):.*/\1/p' $$script); \
	  original=$$(for f in $(SNOOP_BANKS_RTL); do echo $$f; done | grep "\(^\|/\)$$file$$"); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(SNOOP_BANKS_RTL) $$dir/rtl/; \
	  if [ -z "$$file" ] || [ -z "$$original" ]; then \
	    echo "bench-snoop-banks-bad: $$name names no RTL file of $(SNOOP_BANKS_LIST)"; fail=1; continue; fi; \
	  sed -f $$script $$original > $$dir/rtl/$$file; \
	  if cmp -s $$original $$dir/rtl/$$file; then \
	    echo "bench-snoop-banks-bad: $$name did not change $$file"; fail=1; continue; fi; \
	  $(VERILATOR) $(VL_BASE) --top-module cfw_snoop_banks_tb -j $(SIM_THREADS) --Mdir $$dir/obj \
	    $(MODEL_FILES) $(addprefix $$dir/rtl/,$(notdir $(SNOOP_BANKS_RTL))) $(SNOOP_BANKS_TB) > $$dir/build.log 2>&1 || \
	    { tail -40 $$dir/build.log; echo "bench-snoop-banks-bad: $$name did not build"; fail=1; continue; }; \
	  $$dir/obj/Vcfw_snoop_banks_tb +verilator+error+limit+100 +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if grep -v "^- " $$dir/run.log | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench-snoop-banks-bad: the mutant $$name was not found"; fail=1; \
	  else \
	    echo "bench-snoop-banks-bad: the mutant $$name was refused, as it must be ($$(grep -c '^ERROR' $$dir/run.log) errors)"; \
	  fi; \
	done; exit $$fail

.PHONY: bench-snoop-banks bench-snoop-banks-bad

# ----------------------------------------------------------------------------
# Table commits beside a slot that reads another row, on the RTL of any
# files.f
# ----------------------------------------------------------------------------

COMMIT_READS_LIST  ?= rtl/files.f
COMMIT_READS_RTL    = $(shell grep -v '^//' $(COMMIT_READS_LIST))
COMMIT_READS_TB     = tests/cfw_commit_reads_tb.sv
COMMIT_READS_TREE   = $(subst /,_,$(patsubst %/files.f,%,$(COMMIT_READS_LIST)))
COMMIT_READS_BUILD  = $(SIM_BUILD)/commit_reads_$(COMMIT_READS_TREE)

$(COMMIT_READS_BUILD)/Vcfw_commit_reads_tb: $(COMMIT_READS_TB) $(COMMIT_READS_LIST) $(COMMIT_READS_RTL) $(MODEL_FILES)
	@mkdir -p $(COMMIT_READS_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_commit_reads_tb -j $(SIM_THREADS) --Mdir $(COMMIT_READS_BUILD) \
	  $(MODEL_FILES) $(COMMIT_READS_RTL) $(COMMIT_READS_TB) \
	  > $(COMMIT_READS_BUILD)/build.log 2>&1 || (tail -40 $(COMMIT_READS_BUILD)/build.log; exit 1)

bench-commit-reads: $(COMMIT_READS_BUILD)/Vcfw_commit_reads_tb
	@/usr/bin/time -f "bench-commit-reads wall %e s" $< \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(COMMIT_READS_BUILD)/run.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(COMMIT_READS_BUILD)/run.log; \
	  grep -v "^- \|wall" $(COMMIT_READS_BUILD)/run.log | tail -1 | grep -q "^BENCH PASS" || exit 1

# The bench must fail on each mutant of tests/cfw_commit_reads_bad_*.sed, whose
# first line names the RTL file that it edits in a copy of the tree. Each
# mutant acts in one slot's instance, found by name, and prints that name; a
# script that changes nothing or matches no instance fails the target.
COMMIT_READS_MUTANTS = $(sort $(wildcard tests/cfw_commit_reads_bad_*.sed))
COMMIT_READS_BAD     = $(SIM_BUILD)/commit_reads_bad_$(COMMIT_READS_TREE)

bench-commit-reads-bad: $(COMMIT_READS_TB) $(COMMIT_READS_LIST) $(COMMIT_READS_RTL) $(MODEL_FILES) $(COMMIT_READS_MUTANTS)
	@fail=0; test -n "$(COMMIT_READS_MUTANTS)" || { echo "bench-commit-reads-bad: no mutant scripts"; exit 1; }; \
	for script in $(COMMIT_READS_MUTANTS); do \
	  name=$$(basename $$script .sed); dir=$(COMMIT_READS_BAD)/$$name; \
	  file=$$(sed -n '1s/^# \([A-Za-z0-9_]*\.sv\):.*/\1/p' $$script); \
	  original=$$(for f in $(COMMIT_READS_RTL); do echo $$f; done | grep "\(^\|/\)$$file$$"); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(COMMIT_READS_RTL) $$dir/rtl/; \
	  if [ -z "$$file" ] || [ -z "$$original" ]; then \
	    echo "bench-commit-reads-bad: $$name names no RTL file of $(COMMIT_READS_LIST)"; fail=1; continue; fi; \
	  sed -f $$script $$original > $$dir/rtl/$$file; \
	  if cmp -s $$original $$dir/rtl/$$file; then \
	    echo "bench-commit-reads-bad: $$name did not change $$file"; fail=1; continue; fi; \
	  $(VERILATOR) $(VL_BASE) --top-module cfw_commit_reads_tb -j $(SIM_THREADS) --Mdir $$dir/obj \
	    $(MODEL_FILES) $(addprefix $$dir/rtl/,$(notdir $(COMMIT_READS_RTL))) $(COMMIT_READS_TB) > $$dir/build.log 2>&1 || \
	    { tail -40 $$dir/build.log; echo "bench-commit-reads-bad: $$name did not build"; fail=1; continue; }; \
	  $$dir/obj/Vcfw_commit_reads_tb +verilator+error+limit+100 +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if ! grep -q "^- mutant in " $$dir/run.log; then \
	    echo "bench-commit-reads-bad: the mutant $$name matched no instance"; fail=1; \
	  elif grep -v "^- " $$dir/run.log | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench-commit-reads-bad: the mutant $$name was not found"; fail=1; \
	  else \
	    echo "bench-commit-reads-bad: the mutant $$name was refused, as it must be ($$(grep -c '^ERROR' $$dir/run.log) errors)"; \
	  fi; \
	done; exit $$fail

.PHONY: bench-commit-reads bench-commit-reads-bad

# ----------------------------------------------------------------------------
# Register port outputs in register reset, on the RTL of any files.f
# ----------------------------------------------------------------------------

REG_RESET_LIST   ?= rtl/files.f
REG_RESET_RTL     = $(shell grep -v '^//' $(REG_RESET_LIST))
REG_RESET_TB      = tests/cfw_reg_reset_tb.sv
REG_RESET_TREE    = $(subst /,_,$(patsubst %/files.f,%,$(REG_RESET_LIST)))
REG_RESET_BUILD   = $(SIM_BUILD)/reg_reset_$(REG_RESET_TREE)

# Seeds of extra runs with random initial values (+verilator+rand+reset+2),
# none by default. A seed that starts the register reset synchroniser at 0
# gives the port flops no clear edge in a two-state simulator, so their
# random value stays until the first clk_reg edge whatever the design does.
REG_RESET_SEEDS  ?=

$(REG_RESET_BUILD)/Vcfw_reg_reset_tb: $(REG_RESET_TB) $(REG_RESET_LIST) $(REG_RESET_RTL) $(MODEL_FILES)
	@mkdir -p $(REG_RESET_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_reg_reset_tb -j $(SIM_THREADS) --Mdir $(REG_RESET_BUILD) \
	  $(MODEL_FILES) $(REG_RESET_RTL) $(REG_RESET_TB) \
	  > $(REG_RESET_BUILD)/build.log 2>&1 || (tail -40 $(REG_RESET_BUILD)/build.log; exit 1)

bench-reg-reset: $(REG_RESET_BUILD)/Vcfw_reg_reset_tb
	@fail=0; for seed in 0 $(REG_RESET_SEEDS); do \
	  if [ $$seed -eq 0 ]; then init=""; else init="+verilator+rand+reset+2 +verilator+seed+$$seed"; fi; \
	  /usr/bin/time -f "bench-reg-reset seed $$seed wall %e s" $< $$init \
	    +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(REG_RESET_BUILD)/run$$seed.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(REG_RESET_BUILD)/run$$seed.log; \
	  grep -v "^- \|wall" $(REG_RESET_BUILD)/run$$seed.log | tail -1 | grep -q "^BENCH PASS" || fail=1; \
	done; exit $$fail

# The power-up case in four states: a two-state simulator may start the port
# flops at 1 with the reset synchroniser already low, so that no clear edge
# reaches them
bench-reg-reset-four-state: $(REG_RESET_TB) $(REG_RESET_LIST) $(REG_RESET_RTL) $(MODEL_FILES)
	@mkdir -p $(REG_RESET_BUILD)/poppy
	@for f in $(MODEL_FILES) $(REG_RESET_RTL) $(REG_RESET_TB); do echo $$f; done > $(REG_RESET_BUILD)/poppy/files.f
	@/usr/bin/time -f "bench-reg-reset-four-state wall %e s" $(POPPY) sim -f $(REG_RESET_BUILD)/poppy/files.f \
	  --top cfw_reg_reset_tb --seed 1 --threads $(SIM_THREADS) +period_ns=$(PERIOD_NS) \
	  > $(REG_RESET_BUILD)/poppy/run.log 2>&1; \
	  status=$$?; grep "^BENCH \|^ERROR\|wall" $(REG_RESET_BUILD)/poppy/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(REG_RESET_BUILD)/poppy/run.log && \
	  ! grep -q "^BENCH FAIL\|^ERROR" $(REG_RESET_BUILD)/poppy/run.log

# The bench must fail on each mutant of tests/cfw_reg_reset_bad_*.sed, whose
# first line names the RTL file that it edits in a copy of the tree; a script
# that changes nothing fails the target.
REG_RESET_MUTANTS = $(sort $(wildcard tests/cfw_reg_reset_bad_*.sed))
REG_RESET_BAD     = $(SIM_BUILD)/reg_reset_bad_$(REG_RESET_TREE)

bench-reg-reset-bad: $(REG_RESET_TB) $(REG_RESET_LIST) $(REG_RESET_RTL) $(MODEL_FILES) $(REG_RESET_MUTANTS)
	@fail=0; test -n "$(REG_RESET_MUTANTS)" || { echo "bench-reg-reset-bad: no mutant scripts"; exit 1; }; \
	for script in $(REG_RESET_MUTANTS); do \
	  name=$$(basename $$script .sed); dir=$(REG_RESET_BAD)/$$name; \
	  file=$$(sed -n '1s/^# \([A-Za-z0-9_]*\.sv\):.*/\1/p' $$script); \
	  original=$$(for f in $(REG_RESET_RTL); do echo $$f; done | grep "\(^\|/\)$$file$$"); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(REG_RESET_RTL) $$dir/rtl/; \
	  if [ -z "$$file" ] || [ -z "$$original" ]; then \
	    echo "bench-reg-reset-bad: $$name names no RTL file of $(REG_RESET_LIST)"; fail=1; continue; fi; \
	  sed -f $$script $$original > $$dir/rtl/$$file; \
	  if cmp -s $$original $$dir/rtl/$$file; then \
	    echo "bench-reg-reset-bad: $$name did not change $$file"; fail=1; continue; fi; \
	  $(VERILATOR) $(VL_BASE) --top-module cfw_reg_reset_tb -j $(SIM_THREADS) --Mdir $$dir/obj \
	    $(MODEL_FILES) $(addprefix $$dir/rtl/,$(notdir $(REG_RESET_RTL))) $(REG_RESET_TB) > $$dir/build.log 2>&1 || \
	    { tail -40 $$dir/build.log; echo "bench-reg-reset-bad: $$name did not build"; fail=1; continue; }; \
	  $$dir/obj/Vcfw_reg_reset_tb +verilator+error+limit+100 +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if grep -v "^- " $$dir/run.log | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench-reg-reset-bad: the mutant $$name was not found"; fail=1; \
	  else \
	    echo "bench-reg-reset-bad: the mutant $$name was refused, as it must be ($$(grep -c '^ERROR' $$dir/run.log) errors)"; \
	  fi; \
	done; exit $$fail

.PHONY: bench-reg-reset bench-reg-reset-four-state bench-reg-reset-bad

# ----------------------------------------------------------------------------
# Core reset asserted on a clk_core edge, on the RTL of any files.f
# ----------------------------------------------------------------------------

CORE_RESET_EDGE_LIST  ?= rtl/files.f
CORE_RESET_EDGE_RTL    = $(shell grep -v '^//' $(CORE_RESET_EDGE_LIST))
CORE_RESET_EDGE_TB     = tests/cfw_core_reset_edge_tb.sv
CORE_RESET_EDGE_TREE   = $(subst /,_,$(patsubst %/files.f,%,$(CORE_RESET_EDGE_LIST)))
CORE_RESET_EDGE_BUILD  = $(SIM_BUILD)/core_reset_edge_$(CORE_RESET_EDGE_TREE)

$(CORE_RESET_EDGE_BUILD)/Vcfw_core_reset_edge_tb: $(CORE_RESET_EDGE_TB) $(CORE_RESET_EDGE_LIST) $(CORE_RESET_EDGE_RTL) $(MODEL_FILES)
	@mkdir -p $(CORE_RESET_EDGE_BUILD)
	$(VERILATOR) $(VL_BASE) --top-module cfw_core_reset_edge_tb -j $(SIM_THREADS) --Mdir $(CORE_RESET_EDGE_BUILD) \
	  $(MODEL_FILES) $(CORE_RESET_EDGE_RTL) $(CORE_RESET_EDGE_TB) \
	  > $(CORE_RESET_EDGE_BUILD)/build.log 2>&1 || (tail -40 $(CORE_RESET_EDGE_BUILD)/build.log; exit 1)

bench-core-reset-edge: $(CORE_RESET_EDGE_BUILD)/Vcfw_core_reset_edge_tb
	@/usr/bin/time -f "bench-core-reset-edge wall %e s" $< \
	  +verilator+error+limit+$(SIM_ERRLIMIT) +period_ns=$(PERIOD_NS) > $(CORE_RESET_EDGE_BUILD)/run.log 2>&1; \
	  grep "^BENCH \|^ERROR\|wall" $(CORE_RESET_EDGE_BUILD)/run.log; \
	  grep -v "^- \|wall" $(CORE_RESET_EDGE_BUILD)/run.log | tail -1 | grep -q "^BENCH PASS" || exit 1

# The bench must fail on each mutant of tests/cfw_core_reset_edge_bad_*.sed,
# whose first line names the RTL file that it edits in a copy of the tree; a
# script that changes nothing fails the target.
CORE_RESET_EDGE_MUTANTS = $(sort $(wildcard tests/cfw_core_reset_edge_bad_*.sed))
CORE_RESET_EDGE_BAD     = $(SIM_BUILD)/core_reset_edge_bad_$(CORE_RESET_EDGE_TREE)

bench-core-reset-edge-bad: $(CORE_RESET_EDGE_TB) $(CORE_RESET_EDGE_LIST) $(CORE_RESET_EDGE_RTL) $(MODEL_FILES) $(CORE_RESET_EDGE_MUTANTS)
	@fail=0; test -n "$(CORE_RESET_EDGE_MUTANTS)" || { echo "bench-core-reset-edge-bad: no mutant scripts"; exit 1; }; \
	for script in $(CORE_RESET_EDGE_MUTANTS); do \
	  name=$$(basename $$script .sed); dir=$(CORE_RESET_EDGE_BAD)/$$name; \
	  file=$$(sed -n '1s/^# \([A-Za-z0-9_]*\.sv\):.*/\1/p' $$script); \
	  original=$$(for f in $(CORE_RESET_EDGE_RTL); do echo $$f; done | grep "\(^\|/\)$$file$$"); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(CORE_RESET_EDGE_RTL) $$dir/rtl/; \
	  if [ -z "$$file" ] || [ -z "$$original" ]; then \
	    echo "bench-core-reset-edge-bad: $$name names no RTL file of $(CORE_RESET_EDGE_LIST)"; fail=1; continue; fi; \
	  sed -f $$script $$original > $$dir/rtl/$$file; \
	  if cmp -s $$original $$dir/rtl/$$file; then \
	    echo "bench-core-reset-edge-bad: $$name did not change $$file"; fail=1; continue; fi; \
	  $(VERILATOR) $(VL_BASE) --top-module cfw_core_reset_edge_tb -j $(SIM_THREADS) --Mdir $$dir/obj \
	    $(MODEL_FILES) $(addprefix $$dir/rtl/,$(notdir $(CORE_RESET_EDGE_RTL))) $(CORE_RESET_EDGE_TB) > $$dir/build.log 2>&1 || \
	    { tail -40 $$dir/build.log; echo "bench-core-reset-edge-bad: $$name did not build"; fail=1; continue; }; \
	  $$dir/obj/Vcfw_core_reset_edge_tb +verilator+error+limit+100 +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if grep -v "^- " $$dir/run.log | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench-core-reset-edge-bad: the mutant $$name was not found"; fail=1; \
	  else \
	    echo "bench-core-reset-edge-bad: the mutant $$name was refused, as it must be ($$(grep -c '^ERROR' $$dir/run.log) errors)"; \
	  fi; \
	done; exit $$fail

.PHONY: bench-core-reset-edge bench-core-reset-edge-bad
