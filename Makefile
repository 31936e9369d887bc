# =============================================================================
# Makefile : build, test and sign-off targets of the firewall
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include flow/handoff.mk
include tools/sim.mk
include tools/checks.mk
include tools/power.mk
include flow/power.mk
include eco/eco.mk
include lp/lp.mk
include t256/t256.mk
include t256_spare/t256_spare.mk
include t256_metal/t256_metal.mk
include t256_fast/t256_fast.mk

# Each sign-off run starts this many tool sessions at a time, so that two runs
# side by side stay within the machine's memory
SIGNOFF_JOBS ?= 7

SIGNOFF      := signoff run signoff/cfw.toml -j $(SIGNOFF_JOBS)
ECO_SIGNOFF  := signoff run signoff/cfw_eco.toml -j $(SIGNOFF_JOBS)
LP_SIGNOFF   := signoff run signoff/cfw_lp.toml -j $(SIGNOFF_JOBS)
T256_SIGNOFF := signoff run signoff/cfw_t256.toml -j $(SIGNOFF_JOBS)
SPARE_SIGNOFF := signoff run signoff/cfw_t256_spare.toml -j $(SIGNOFF_JOBS)
SIGNOFF_OUT  := build/signoff

.PHONY: ci ci-sources function function-eco function-lp function-t256 function-t256-metal function-t256-fast \
        early early-eco early-lp early-t256 early-t256-spare model

# =============================================================================
# Checks run on every landing
# =============================================================================

# Lock, design description, testbench and mutants, from the sources alone
function: macro-views
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# The same on the copy with the erratum's patch
function-eco: macro-views eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_eco

# The same on the low-power revision's sources
function-lp: macro-views lp-src
	$(LP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_lp

# The same on the 256-tag derivative's sources
function-t256: macro-views t256-src
	$(T256_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_t256

# The same on the metal ECO's sources, whose ID and bench's ID reads differ
function-t256-metal: macro-views t256-metal-src
	$(T256_METAL_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_t256_metal

# The same on the speed grade's sources, whose clocks and ID differ
function-t256-fast: macro-views t256-fast-src
	$(T256_FAST_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_t256_fast

# Constraints and taps on the placed design, in every mode and corner
early: $(FLOW_DIR)/2_place.odb macro-views
	$(SIGNOFF) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# The ECO layout exists only as a patch on the frozen routed one, so the ECO
# design's constraints are checked on its synthesized netlist, where no taps
# are judged. The netlist has the RTL's scan ports, which both modes name.
early-eco: eco-synth macro-views
	$(ECO_SIGNOFF) --early $(ECO_SYNTH)/cfw.v --out $(SIGNOFF_OUT)/early_eco

# The same on the placed revision and derivative
early-lp: lp-stage-place macro-views
	$(LP_SIGNOFF) --early $(LP_FLOW)/2_place.def --out $(SIGNOFF_OUT)/early_lp

early-t256: t256-stage-place macro-views
	$(T256_SIGNOFF) --early $(T256_FLOW)/2_place.def --out $(SIGNOFF_OUT)/early_t256

early-t256-spare: t256-spare-stage-place macro-views
	$(SPARE_SIGNOFF) --early $(T256_SPARE_FLOW)/2_place.def --out $(SIGNOFF_OUT)/early_t256_spare

# -----------------------------------------------------------------------------
# Groups of steps
# -----------------------------------------------------------------------------

# The steps of a group run in order and the groups side by side, CI_LANES at
# a time. The layout groups start first, and the function checks take their
# places as they finish.
CI_LANES        ?= 4
CI_SIGNOFF_JOBS ?= 4

CI_GROUPS ?= frozen lp t256 fast eco metal function-t256 function-t256-metal function-t256-fast function-lp \
             function-eco function reset

CI_STEPS_frozen        := place place-report check-floorplan check-floorplan-bad equivalence \
                          scan-shift scan-shift-broken scan-membership scan-membership-bad \
                          vt-share vt-share-over early
CI_STEPS_lp            := lp-stage-place early-lp
CI_STEPS_t256          := t256-stage-place t256-stage-check-floorplan t256-stage-check-floorplan-bad early-t256 \
                          t256-spare-stage-place t256-spare-check-floorplan t256-spare-check-floorplan-bad \
                          early-t256-spare
CI_STEPS_fast          := t256-fast-stage-place t256-fast-check-floorplan t256-fast-check-floorplan-bad \
                          early-t256-fast
CI_STEPS_eco           := eco-synth early-eco
CI_STEPS_metal         := t256-metal-synth early-t256-metal
CI_STEPS_function      := function
CI_STEPS_function-eco  := function-eco
CI_STEPS_function-lp   := function-lp
CI_STEPS_function-t256 := function-t256
CI_STEPS_function-t256-metal := function-t256-metal
CI_STEPS_function-t256-fast  := function-t256-fast
CI_STEPS_reset         := bench-reg-reset-four-state bench-reg-reset-bad bench-core-reset-edge-bad

CI_STEPS = ci-sources $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))

# Cores of the synthesis and layout runs, eight in all and no core in two
# groups. The sign-off runs are not pinned.
CI_VARS_frozen ?= CPUS=0-2 THREADS=3 CHECK_CPUS=0-2
CI_VARS_lp     ?= LP_CPUS=3-4 THREADS=2
CI_VARS_t256   ?= T256_CPUS=5-6 T256_SPARE_CPUS=5-6 THREADS=2
CI_VARS_eco    ?= CPUS=7 THREADS=1
CI_VARS_metal  ?= T256_METAL_CPUS=10 CPUS=10 THREADS=1
CI_VARS_fast   ?= T256_FAST_CPUS=11-12 THREADS=2
CI_VARS_reset  ?= SIM_THREADS=2

# Every make that reads the copied sources redoes their stamps, and two makes
# doing so at once race on the same files. The groups therefore take the
# stamps as ci-sources left them (make -o).
CI_SHARED := $(foreach stamp,$(ECO_DIR)/src.sha256 $(LP_DIR)/src.sha256 $(T256_DIR)/src.sha256 \
	$(T256_METAL_DIR)/src.sha256 $(T256_FAST_DIR)/src.sha256,-o $(stamp))

# Copies of the sources that several groups read, built once ahead of them
ci-sources: macro-views eco-src lp-src t256-src t256-metal-src t256-fast-src

# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

CI_DIR := build/ci

# $(call ci_step,STEP,VARIABLES): one step with its own log, whose tail and
# verdict are printed as one block under a lock, because the groups print at
# the same time. The step's make is given no job slots, so that it runs its
# recipes one after another on its group's cores.
define ci_step
start=$$(date +%s); \
if MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' $(MAKE) --no-print-directory $1 $2 \
	> $(CI_DIR)/$1.log 2>&1; then status=PASS; else status=FAIL; fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "$$status in $$seconds s" > $(CI_DIR)/$1.status; \
{ echo "=== $1"; tail -n 25 $(CI_DIR)/$1.log; echo "=== $1 $$status in $$seconds s"; } > $(CI_DIR)/$1.tail; \
flock $(CI_DIR)/print.lock cat $(CI_DIR)/$1.tail
endef

# Each step runs even after another has failed, so that one failure does not
# hide the others. A step without a verdict counts as failed.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@ci_start=$$(date +%s); \
	$(call ci_step,ci-sources,); \
	if [ "$$status" = PASS ]; then \
	  $(MAKE) --no-print-directory -j$(CI_LANES) $(addprefix ci-group-,$(CI_GROUPS)); \
	fi; \
	passed=0; failed=0; \
	echo "=== summary"; \
	for step in $(CI_STEPS); do \
	  verdict=$$(cat $(CI_DIR)/$$step.status 2> /dev/null || echo "FAIL, not run"); \
	  case $$verdict in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  printf '%-32s %s\n' "$$step" "$$verdict"; \
	done; \
	echo "wall time $$(( $$(date +%s) - ci_start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-group-%:
	@for step in $(CI_STEPS_$*); do \
	  $(call ci_step,$$step,SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $(CI_VARS_$*) $(CI_SHARED)); \
	done

# =============================================================================
# Outside CI
# =============================================================================

model:
	$(MAKE) -C model all no-stale

# =============================================================================
# Own sign-off scripts
# =============================================================================

# Every flop on a chain but those of the two reset synchronisers
.PHONY: scan-membership scan-membership-bad

scan-membership:
	python3 checks/scan_membership.py $(SCAN_NETLIST) $(SCAN_REPORT)

# The check must refuse a netlist with one scan flop turned into a plain one
scan-membership-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	u=re.sub(r'^(\s*)SDFHx([0-9])_ASAP7_75t_', r'\1DFFHQNx\2_ASAP7_75t_', t, count=1, flags=re.M); \
	sys.exit('no scan flop found') if u == t else open(sys.argv[2],'w').write(u)" \
		$(SCAN_NETLIST) $(CHECK_DIR)/unchained.v
	@if python3 checks/scan_membership.py $(CHECK_DIR)/unchained.v $(SCAN_REPORT); then \
		echo "scan-membership-bad: a flop off the chains passed"; exit 1; \
	else \
		echo "scan-membership-bad: the flop off the chains was found, as it must be"; \
	fi

VT_NETLIST ?= $(SCAN_NETLIST)

.PHONY: vt-share vt-share-over

vt-share:
	python3 checks/vt_share.py $(VT_NETLIST)

# The check must refuse a netlist with half its cells in SLVT
vt-share-over:
	@if python3 checks/vt_share.py tests/cases/vt_share_over.v; then \
		echo "vt-share-over: the SLVT excess was not found"; exit 1; \
	else \
		echo "vt-share-over: the SLVT excess was refused, as it must be"; \
	fi

# Port register skew at SS from a final clock report of the flow
CLOCK_REPORT ?= $(REPORT_DIR)/final_clocks.rpt

.PHONY: check-port-skew check-port-skew-bad

check-port-skew:
	python3 checks/port_skew.py $(CLOCK_REPORT)

# The check must refuse a report with a port register 31 ps from the mean
check-port-skew-bad:
	awk '$$1 == "clk_core" && $$2 == "slow" { $$8 = "31.0" } { print }' $(CLOCK_REPORT) > $(CLOCK_REPORT).over
	@if python3 checks/port_skew.py $(CLOCK_REPORT).over; then \
		echo "check-port-skew-bad: the skew over the limit was not found"; exit 1; \
	else \
		echo "check-port-skew-bad: the skew over the limit was refused, as it must be"; \
	fi

# =============================================================================
# Sign-off views
# =============================================================================

MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64

.PHONY: macro-views

macro-views: $(foreach macro,$(MACRO_NAMES),build/views/$(macro).lib)

build/views/%.lib: checks/macro_views.py
	@mkdir -p $(@D)
	python3 checks/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# =============================================================================
# Full sign-off, outside CI
# =============================================================================

FINAL_NETLIST := $(FLOW_DIR)/6_final.v
ECO_NETLIST   := $(ECO_FLOW)/6_final.v

.PHONY: signoff own-checks eco-own-checks lp-own-checks check-floorplan-eco check-floorplan-eco-bad release

# The directed reset benches, their four-state power-up case and their
# mutants, on one level's RTL: $(call reset_benches,FILES.f,SIM_BUILD,VARIABLES)
reset_benches = $(MAKE) --no-print-directory bench-reg-reset bench-reg-reset-four-state bench-reg-reset-bad \
	bench-core-reset-edge bench-core-reset-edge-bad REG_RESET_LIST=$1 CORE_RESET_EDGE_LIST=$1 SIM_BUILD=$2 $3

# The project's own scripts on the final layout
own-checks: finish macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(FINAL_NETLIST) CHECK_DIR=build/checks/final
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad bench-four-state
	$(call reset_benches,rtl/files.f,$(SIM_BUILD))

# The same on the ECO layout, which must also keep the frozen layout's die,
# macros and pins, and whose sign-off may except from the frozen placement
# only the instances that the ECO removes
eco-own-checks: eco macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(ECO_NETLIST) \
		SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt CHECK_DIR=build/checks/eco
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory check-floorplan-eco check-floorplan-eco-bad eco-bench-four-state
	$(MAKE) --no-print-directory check-frozen-except check-frozen-except-bad
	$(call reset_benches,$(ECO_SRC)/files.f,$(ECO_SIM))

check-floorplan-eco: eco
	python3 flow/check_floorplan.py $(ECO_FLOW)/6_final.def $(ECO_FLOW)/floorplan.json $(FLOW_DIR)/6_final.def

# The check must refuse an ECO layout with one macro moved by one micron.
check-floorplan-eco-bad: eco
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	u=re.sub(r'(fakeram_256x64 \+ FIXED \( )(\d+)', lambda m: m[1] + str(int(m[2]) + 1000), t, count=1); \
	sys.exit('no macro found') if u == t else open(sys.argv[2], 'w').write(u)" \
		$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final_moved.def
	@if python3 flow/check_floorplan.py $(ECO_FLOW)/6_final_moved.def $(ECO_FLOW)/floorplan.json $(FLOW_DIR)/6_final.def \
		> $(ECO_FLOW)/check_floorplan_moved.log; then \
		echo "check-floorplan-eco-bad: the moved macro was not found"; exit 1; \
	else \
		grep '^FAULT' $(ECO_FLOW)/check_floorplan_moved.log; \
		echo "check-floorplan-eco-bad: the moved macro was refused, as it must be"; \
	fi

# Each level from the sources, judged by its configuration and the own
# scripts. The ECO layout is built on the frozen one, the low-power revision
# and the derivative from their own RTL.
.PHONY: signoff-cfw signoff-eco signoff-lp signoff-t256 signoff-t256-spare signoff-t256-metal signoff-t256-fast \
        signoff-levels \
        check-release-layouts check-release-layouts-bad

# $(call measured,LEVEL,COMMAND): the command with its wall time and the
# machine's peak memory in use written to build/signoff/memory_LEVEL.txt
measured = @mkdir -p $(SIGNOFF_OUT) && python3 flow/memory_peak.py --label $1 \
	--out $(SIGNOFF_OUT)/memory_$1.txt -- $2

signoff-cfw: finish views macro-views
	$(call measured,cfw,$(SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw)
	$(MAKE) --no-print-directory own-checks

signoff-eco: eco macro-views
	$(call measured,cfw_eco,$(ECO_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_eco)
	$(MAKE) --no-print-directory eco-own-checks

# The revision's pins are compared with the ECO layout's, which must be built
signoff-lp: lp eco macro-views
	$(call measured,cfw_lp,$(LP_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_lp)
	$(MAKE) --no-print-directory lp-own-checks

# The derivative's pins are compared with the revision's
signoff-t256: t256 lp macro-views
	$(call measured,cfw_t256,$(T256_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_t256)
	$(MAKE) --no-print-directory t256-own-checks

# The spare base is compared with the derivative's final layout, and the
# metal ECO with the spare base's
signoff-t256-spare: t256-spare t256 macro-views
	$(call measured,cfw_t256_spare,$(SPARE_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_t256_spare)
	$(MAKE) --no-print-directory t256-spare-own-checks

signoff-t256-metal: t256-metal t256-metal-synth macro-views
	$(call measured,cfw_t256_metal,$(T256_METAL_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_t256_metal)
	$(MAKE) --no-print-directory t256-metal-own-checks

# The speed grade is compared with the spare base's final layout
signoff-t256-fast: t256-fast t256-spare macro-views
	$(call measured,cfw_t256_fast,$(T256_FAST_SIGNOFF) --record --out $(SIGNOFF_OUT)/cfw_t256_fast)
	$(MAKE) --no-print-directory t256-fast-own-checks

# Layouts first, two at a time on their own cores, then two sign-off runs at
# a time. One run with seven tool sessions peaked at 23.4 GB of the machine's
# 47 GB with CI beside it (run r12, build/signoff/memory_*.txt), of which its
# own process holds about 8 GB and each session up to about 2 GB, so a pair
# runs with five sessions each. The frozen design and the revision go first;
# the ECO design, the derivative, the spare base and the metal ECO follow one
# at a time. Then the released layouts against their hashes, the hand-off
# views, and release 1.3's views built twice and compared.
PAIR_JOBS ?= 5
# The derivative's rtl check failed beside the ECO design's run in runs r13
# and r15, with doubled time-outs in r15, and passed with no other sign-off
# run beside it (runs r12 and r15): the ECO design and the derivative are
# signed off one after the other.
ALONE_JOBS ?= 10

signoff:
	$(call measured,signoff,$(MAKE) --no-print-directory signoff-levels)

signoff-levels:
	$(MAKE) --no-print-directory -j2 finish lp
	$(MAKE) --no-print-directory -j2 eco t256
	$(MAKE) --no-print-directory t256-metal t256-metal-synth
	$(MAKE) --no-print-directory t256-fast
	$(MAKE) --no-print-directory -j2 signoff-cfw signoff-lp SIGNOFF_JOBS=$(PAIR_JOBS)
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_JOBS=$(ALONE_JOBS)
	$(MAKE) --no-print-directory signoff-t256 SIGNOFF_JOBS=$(ALONE_JOBS)
	$(MAKE) --no-print-directory signoff-t256-spare SIGNOFF_JOBS=$(ALONE_JOBS)
	$(MAKE) --no-print-directory signoff-t256-metal SIGNOFF_JOBS=$(ALONE_JOBS)
	$(MAKE) --no-print-directory signoff-t256-fast SIGNOFF_JOBS=$(ALONE_JOBS)
	$(MAKE) --no-print-directory check-release-layouts check-release-layouts-bad
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-stable handoff-stable-bad

# Releases 1.0.1 to 1.4.1 must rebuild as run r27 wrote them. The earlier
# releases rebuild from their own commits with the lists held there.
RELEASE_1_0_LAYOUTS = frozen.def=$(FLOW_DIR)/6_final.def frozen.gds=$(FLOW_DIR)/6_final.gds \
	eco.def=$(ECO_FLOW)/6_final.def eco.gds=$(ECO_FLOW)/6_final.gds
RELEASE_1_1_LAYOUTS = lp.def=$(LP_FLOW)/6_final.def lp.gds=$(LP_FLOW)/6_final.gds
RELEASE_1_2_LAYOUTS = t256.def=$(T256_FLOW)/6_final.def t256.gds=$(T256_FLOW)/6_final.gds
RELEASE_1_3_LAYOUTS = spare.def=$(T256_SPARE_FLOW)/6_final.def spare.gds=$(T256_SPARE_FLOW)/6_final.gds \
	metal.def=$(T256_METAL_FLOW)/6_final.def metal.gds=$(T256_METAL_FLOW)/6_final.gds
RELEASE_1_4_LAYOUTS = fast.def=$(T256_FAST_FLOW)/6_final.def fast.gds=$(T256_FAST_FLOW)/6_final.gds

check-release-layouts: finish eco lp t256 t256-metal t256-fast
	python3 flow/layout_hash.py --check runs/release_1.0.1_layouts.txt $(RELEASE_1_0_LAYOUTS)
	python3 flow/layout_hash.py --check runs/release_1.1.1_layouts.txt $(RELEASE_1_1_LAYOUTS)
	python3 flow/layout_hash.py --check runs/release_1.2.1_layouts.txt $(RELEASE_1_2_LAYOUTS)
	python3 flow/layout_hash.py --check runs/release_1.3.1_layouts.txt $(RELEASE_1_3_LAYOUTS)
	python3 flow/layout_hash.py --check runs/release_1.4.1_layouts.txt $(RELEASE_1_4_LAYOUTS)

# The check must refuse a frozen DEF with one coordinate changed
check-release-layouts-bad: finish
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/6_final_changed.def
	@if python3 flow/layout_hash.py --check runs/release_1.0.1_layouts.txt \
		frozen.def=$(FLOW_DIR)/6_final_changed.def > $(FLOW_DIR)/layout_hash_changed.log; then \
		echo "check-release-layouts-bad: the changed DEF was not found"; exit 1; \
	else \
		grep '^FAULT' $(FLOW_DIR)/layout_hash_changed.log; \
		echo "check-release-layouts-bad: the changed DEF was refused, as it must be"; \
	fi

# The release bars on every level, after a passing sign-off
release: finish eco lp t256 t256-metal t256-fast macro-views
	$(SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_release
	$(ECO_SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_eco_release
	$(LP_SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_lp_release
	$(T256_SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_t256_release
	$(T256_METAL_SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_t256_metal_release
	$(T256_FAST_SIGNOFF) --release --out $(SIGNOFF_OUT)/cfw_t256_fast_release
