# ==============================================================================
# flow.mk : tools of synthesis, layout and equivalence, and their calls
# ==============================================================================

CPUS    ?= 0-7
THREADS ?= 8
PINNED  := taskset -c $(CPUS)

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
IMAGE_TOOL  := openroad

ASAP7_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Options and steps that only laypnr has, sourced by the layout scripts.
export FLOW_HOOKS := tools/hooks

# ==============================================================================
# Synthesis
# ==============================================================================

# $(call synthesize,FILE_LIST,SDC,OUT_DIR)
synthesize = $(PINNED) $(SYNTH_TOOL) tools/synth.tcl $1 $2 $3 > $3/synth.log 2>&1 \
	|| { grep -E '^(Error|Warning)' $3/synth.log | tail -20; false; }

# ==============================================================================
# Layout
# ==============================================================================

# $(call layout,SCRIPT,LOG); the script's inputs come by the environment.
# Wall time and peak memory of the run go to LOG's name with .time.
layout = $(PINNED) /usr/bin/time -f '%e s wall, %M kB peak' -o $(basename $2).time \
	$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $2 $1 > /dev/null 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' -A12 $2 | head -40; false; }

# $(call picture,DEF,PNG,LOG)
picture = IMAGE_DEF=$1 IMAGE_PNG=$2 QT_QPA_PLATFORM=offscreen $(PINNED) \
	$(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl > $3 2>&1 \
	|| { tail -20 $3; false; }

# ==============================================================================
# Equivalence
# ==============================================================================

EQUIV_LIBS = $(wildcard $(foreach vt,LVT RVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LIBS)/$(macro).lib)

# $(call equivalence,FILE_LIST,NETLIST,STAGES,WORK_DIR): the reference is the
# RTL without scan_out, the netlist a copy without scan_out, scan_en held low,
# both started from reset. Where the reference holds x values (its findings
# name them), an x may take any value, as the checker's manual asks.
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved work folder with its inputs one folder below.
define equivalence
	@rm -rf $4 && mkdir -p $4/in
	@cp $2 $4/in/netlist_with_scan.v
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	head=re.search(r'module cfw \((.*?)\);', t, re.S); \
	ports=[p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']; \
	t=t[:head.start(1)] + ','.join(ports) + t[head.end(1):]; \
	t, count=re.subn(r'\boutput \[15:0\] scan_out;', 'wire [15:0] scan_out;', t, count=1); \
	sys.exit('scan_out not found in ' + sys.argv[1]) if count != 1 or len(ports) == head.group(1).count(',') + 1 else None; \
	open(sys.argv[2],'w').write(t)" $4/in/netlist_with_scan.v $4/in/netlist.v
	@cp -r $3 $4/in/stages
	@$(PINNED) $(SYNTH_TOOL) ref --top cfw $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $4/in/ref.findings -o $4/in/ref.v $(shell grep -vE '^\s*(#|//|$$)' $1) > $4/ref.log 2>&1 \
		|| { tail -20 $4/ref.log; false; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: cfw"; \
	  echo "verilog_design2_top: cfw"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $4/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $4/job.yaml
	@cd $$(realpath $4) && $(PINNED) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "equivalence check exit $$status"; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
