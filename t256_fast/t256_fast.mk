# =============================================================================
# t256_fast.mk : release 1.4, the derivative in the die's 1.2 GHz speed grade
# =============================================================================

T256_FAST_DIR      := build/t256_fast
T256_FAST_SRC      := $(T256_FAST_DIR)/src
T256_FAST_SYNTH    := $(T256_FAST_DIR)/synth
T256_FAST_FLOW     := $(T256_FAST_DIR)/flow
T256_FAST_SIM      := $(CURDIR)/$(T256_FAST_DIR)/sim
T256_FAST_PATCHES  := t256_fast/rtl.patch t256_fast/bench.patch
T256_FAST_INPUTS    = t256_fast/t256_fast.mk $(T256_FAST_PATCHES) $(T256_INPUTS)
T256_FAST_SETTINGS := flow/t256_fast_settings.tcl
T256_FAST_SCRIPTS  := flow/t256_spare_settings.tcl flow/spares.tcl flow/spare_leaves.tcl flow/port_balance.tcl \
                      flow/port_hold.tcl flow/port_hold_redo.tcl flow/clock_report.tcl
T256_FAST_SDC      := constraints/func_fast.sdc
T256_FAST_CPUS     ?= 8-15

.PHONY: t256-fast-src t256-fast-bench t256-fast-bench-% t256-fast-bench-bad t256-fast-bench-four-state \
        t256-fast-activity t256-fast-synth t256-fast-stage-% t256-fast

# =============================================================================
# Sources
# =============================================================================

# The derivative's sources (release 1.2's RTL with both of its patches) with
# release 1.4's ID and changes for timing, and the bench at the speed grade's
# clocks with the new ID, on a copy, so that the released levels keep theirs.
# Sign-off hands every bench run the first clock's period_ns of design.json,
# so clk_core's entry there is set to the speed grade's period as well, with
# the level's constraints and the throughput of one beat per cycle.
T256_FAST_PERIOD_NS := 0.833

t256-fast-src: $(T256_FAST_SRC)/design.json

$(T256_FAST_DIR)/src.sha256: FORCE
	$(call stamp,$(T256_FAST_INPUTS))

$(T256_FAST_SRC)/design.json: $(T256_FAST_DIR)/src.sha256 $(T256_SRC)/design.json
	rm -rf $(T256_FAST_SRC)
	mkdir -p $(T256_FAST_SRC)
	cp -r $(T256_SRC)/rtl $(T256_SRC)/tb $(T256_FAST_SRC)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(T256_FAST_SRC)/
	for patch in $(T256_FAST_PATCHES); do patch -s -p1 -d $(T256_FAST_SRC) < $$patch || exit 1; done
	sed -e 's#$(T256_SRC)/#$(T256_FAST_SRC)/#' $(T256_SRC)/files.f > $(T256_FAST_SRC)/files.f
	sed -e 's#$(T256_SRC)/#$(T256_FAST_SRC)/#g' $(T256_SRC)/design.json > $@.new
	python3 -c "import json,sys; d=json.load(open(sys.argv[1])); \
		clock=d['clocks'][0]; assert clock['port'] == 'clk_core', clock; \
		clock.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
		d['flow']['sdc']=[sys.argv[3]]; d['goal']['claimed']=float(sys.argv[4]); \
		json.dump(d, open(sys.argv[1], 'w'), indent=2)" $@.new $(T256_FAST_PERIOD_NS) $(T256_FAST_SDC) 614.6
	mv $@.new $@

# =============================================================================
# Testbench and workload dump
# =============================================================================

T256_FAST_SIM_VARS = SIM_BUILD=$(T256_FAST_SIM) BENCH_DEFINES="$(T256_DEFINES)" ARGS_erratum=+test=erratum \
	PERIOD_NS=$(T256_FAST_PERIOD_NS)

t256-fast-bench: t256-fast-src
	$(MAKE) --no-print-directory -C $(T256_FAST_SRC) -f $(CURDIR)/tools/sim.mk bench $(T256_FAST_SIM_VARS) \
		BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

t256-fast-bench-%: t256-fast-src
	$(MAKE) --no-print-directory -C $(T256_FAST_SRC) -f $(CURDIR)/tools/sim.mk bench-$* $(T256_FAST_SIM_VARS)

# The new bench must refuse release 1.3's RTL, whose ID reads 0x4346_5703:
# it runs on a tree of the metal ECO's RTL and the new bench, and passes
# only where a run stops on the ID read.
T256_FAST_OLD_ID     := $(T256_FAST_DIR)/old_id
T256_FAST_OLD_ID_SIM := $(CURDIR)/$(T256_FAST_DIR)/old_id_sim
T256_FAST_OLD_ID_RUN := reset_core

t256-fast-bench-bad: t256-fast-src t256-metal-src
	rm -rf $(T256_FAST_OLD_ID)
	mkdir -p $(T256_FAST_OLD_ID)
	cp -r $(T256_METAL_SRC)/rtl $(T256_FAST_SRC)/tb $(T256_FAST_OLD_ID)/
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(T256_FAST_OLD_ID)/
	sed -e 's#$(T256_METAL_SRC)/#$(T256_FAST_OLD_ID)/#' $(T256_METAL_SRC)/files.f > $(T256_FAST_OLD_ID)/files.f
	@if $(MAKE) --no-print-directory -C $(T256_FAST_OLD_ID) -f $(CURDIR)/tools/sim.mk \
		bench-$(T256_FAST_OLD_ID_RUN) $(T256_FAST_SIM_VARS) SIM_BUILD=$(T256_FAST_OLD_ID_SIM); then \
		echo "t256-fast-bench-bad: the old ID was not found"; exit 1; \
	elif ! grep -q 'ID read 43465703' $(T256_FAST_OLD_ID_SIM)/runs/$(T256_FAST_OLD_ID_RUN).log; then \
		tail -5 $(T256_FAST_OLD_ID_SIM)/runs/$(T256_FAST_OLD_ID_RUN).log; \
		echo "t256-fast-bench-bad: the run failed, but not on the ID read"; exit 1; \
	else \
		grep -m1 'ID read' $(T256_FAST_OLD_ID_SIM)/runs/$(T256_FAST_OLD_ID_RUN).log; \
		echo "t256-fast-bench-bad: the old ID was refused, as it must be"; \
	fi

t256-fast-bench-four-state: t256-fast-src
	$(MAKE) --no-print-directory -C $(T256_FAST_SRC) -f $(CURDIR)/tools/sim.mk bench-four-state $(T256_FAST_SIM_VARS) \
		POPPY_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

t256-fast-activity: t256-fast-src
	$(MAKE) --no-print-directory -C $(T256_FAST_SRC) -f $(CURDIR)/tools/sim.mk activity $(T256_FAST_SIM_VARS)

# =============================================================================
# Synthesis and layout
# =============================================================================

# The stages of the spare base, on the speed grade's sources and constraints,
# in the derivative's 469-row core with its macros, pins, bumps and grid, with
# the spare clusters and the speed grade's settings.
T256_FAST_VARS = FLOW_DIR=$(T256_FAST_FLOW) SYNTH_DIR=$(T256_FAST_SYNTH) RTL_LIST=$(T256_FAST_SRC)/files.f \
	FUNC_SDC=$(T256_FAST_SDC) LEVEL_SETTINGS=$(T256_FAST_SETTINGS) LEVEL_SCRIPTS="$(T256_FAST_SCRIPTS)" \
	SYNTH_ACTIVITY=$(T256_FAST_DIR)/sim/workload.vcd CPUS=$(T256_FAST_CPUS)

t256-fast-synth: t256-fast-activity
	$(MAKE) --no-print-directory synth $(T256_FAST_VARS)

# make t256-fast-stage-place, t256-fast-stage-place-report ...
t256-fast-stage-%: t256-fast-activity
	$(MAKE) --no-print-directory $* $(T256_FAST_VARS)

t256-fast: t256-fast-stage-finish

# =============================================================================
# Failing endpoints by rank
# =============================================================================

.PHONY: t256-fast-stage-table-1-3 t256-fast-stage-table t256-fast-stage-table-bad

# $(call stage_table,DIR,BELOW): the routed layout in DIR timed with the
# speed grade's constraints, and its endpoints up to BELOW ps of slack
# sorted by rank
define stage_table
	FLOW_RESULTS=$1 STAGE=6_final SDC_FILE=$(T256_FAST_SDC) STAGE_TABLE_OUT=$1/failing.txt STAGE_TABLE_BELOW=$2 \
		LEVEL_SETTINGS=$(T256_FAST_SETTINGS) $(call layout,flow/stage_table.tcl,$1/stage_table.log)
	@grep '^stage table:' $1/stage_table.log
	python3 flow/stage_table.py $1/failing.txt \
		--endpoints $$(sed -n 's/^stage table: [0-9]* endpoints listed, \([0-9]*\) failing.*/\1/p' $1/stage_table.log) \
		> $1/stage_table.rpt || { cat $1/stage_table.rpt; false; }
	@cat $1/stage_table.rpt
endef

# Release 1.3's routed layout at 0.833 ns, before any change for speed
T256_FAST_TABLE_1_3 := $(T256_FAST_DIR)/table_1_3

t256-fast-stage-table-1-3: t256-metal
	@mkdir -p $(T256_FAST_TABLE_1_3)
	cp $(T256_METAL_FLOW)/6_final.odb $(T256_METAL_FLOW)/6_final.spef $(T256_FAST_TABLE_1_3)/
	$(call stage_table,$(T256_FAST_TABLE_1_3),0)

# The speed grade's own routed layout
t256-fast-stage-table: t256-fast
	$(call stage_table,$(T256_FAST_FLOW),100)

# The table must refuse an endpoint that no rank holds
t256-fast-stage-table-bad: t256-fast-stage-table-1-3
	{ cat $(T256_FAST_TABLE_1_3)/failing.txt; echo "-1.0 3 i1_valid u_unknown.flop/D DFFHQNx1_ASAP7_75t_R"; } \
		> $(T256_FAST_TABLE_1_3)/failing_unknown.txt
	@if python3 flow/stage_table.py $(T256_FAST_TABLE_1_3)/failing_unknown.txt > $(T256_FAST_TABLE_1_3)/unknown.log; then \
		echo "t256-fast-stage-table-bad: the endpoint without a rank was not found"; exit 1; \
	elif ! grep -q '^FAULT: no rank for i1_valid -> u_unknown.flop/D' $(T256_FAST_TABLE_1_3)/unknown.log; then \
		cat $(T256_FAST_TABLE_1_3)/unknown.log; echo "t256-fast-stage-table-bad: the fault is missing"; exit 1; \
	else \
		grep '^FAULT' $(T256_FAST_TABLE_1_3)/unknown.log; \
		echo "t256-fast-stage-table-bad: the endpoint without a rank was refused, as it must be"; \
	fi

# =============================================================================
# Floorplan check with the spare rules
# =============================================================================

.PHONY: t256-fast-check-floorplan t256-fast-check-floorplan-bad t256-fast-check-floorplan-final \
        t256-fast-own-checks t256-fast-picture early-t256-fast handoff-t256-fast

T256_FAST_CHECK = python3 flow/check_floorplan.py

t256-fast-check-floorplan: t256-fast-stage-place
	$(T256_FAST_CHECK) $(T256_FAST_FLOW)/2_place.def $(T256_FAST_FLOW)/floorplan.json \
		--spares $(T256_FAST_FLOW)/spares.json

# The final layout against the same rules and against the spare base's
# macros and pins
t256-fast-check-floorplan-final: t256-fast t256-spare
	$(T256_FAST_CHECK) $(T256_FAST_FLOW)/6_final.def $(T256_FAST_FLOW)/floorplan.json $(T256_SPARE_FLOW)/6_final.def \
		--spares $(T256_FAST_FLOW)/spares.json

# The check must refuse the placed layout with the middle cluster of the west
# port band left out of the record.
t256-fast-check-floorplan-bad: t256-fast-stage-place
	python3 -c "import json,sys; s=json.load(open(sys.argv[1])); \
	west=[c for c in s['clusters'] if c['band'] == 'west_port']; \
	sys.exit('no cluster in the west port band') if not west else None; \
	s['clusters'].remove(west[len(west) // 2]); json.dump(s, open(sys.argv[2], 'w'), indent=1)" \
		$(T256_FAST_FLOW)/spares.json $(T256_FAST_FLOW)/spares_one_left_out.json
	@if $(T256_FAST_CHECK) $(T256_FAST_FLOW)/2_place.def $(T256_FAST_FLOW)/floorplan.json \
		--spares $(T256_FAST_FLOW)/spares_one_left_out.json > $(T256_FAST_FLOW)/check_floorplan_one_left_out.log; then \
		echo "t256-fast-check-floorplan-bad: the missing cluster was not found"; exit 1; \
	elif ! grep -q '^FAULT: cell .* from the nearest spare cluster' $(T256_FAST_FLOW)/check_floorplan_one_left_out.log; then \
		cat $(T256_FAST_FLOW)/check_floorplan_one_left_out.log; \
		echo "t256-fast-check-floorplan-bad: the distance fault is missing"; exit 1; \
	else \
		grep '^FAULT' $(T256_FAST_FLOW)/check_floorplan_one_left_out.log; \
		echo "t256-fast-check-floorplan-bad: the missing cluster was refused, as it must be"; \
	fi

# =============================================================================
# Early checks, own checks and picture
# =============================================================================

T256_FAST_SIGNOFF = signoff run signoff/cfw_t256_fast.toml -j $(SIGNOFF_JOBS)

early-t256-fast: t256-fast-stage-place macro-views
	$(T256_FAST_SIGNOFF) --early $(T256_FAST_FLOW)/2_place.def --out $(SIGNOFF_OUT)/early_t256_fast

T256_FAST_NETLIST := $(T256_FAST_FLOW)/6_final.v

# Scan shift through every chain, the SLVT share, the floorplan with its
# spare rules, the flow's reports, the port registers' skew at SS, the
# failing endpoints by rank, the new bench against release 1.3's ID, and the
# four-state bench of the level's sources
t256-fast-own-checks: t256-fast macro-views
	$(MAKE) --no-print-directory scan-shift scan-shift-broken scan-membership scan-membership-bad SCAN_NETLIST=$(T256_FAST_NETLIST) \
		SCAN_REPORT=$(T256_FAST_FLOW)/reports/scan_chains.rpt CHECK_DIR=build/checks/t256_fast
	$(MAKE) --no-print-directory vt-share vt-share-over VT_NETLIST=$(T256_FAST_NETLIST)
	$(MAKE) --no-print-directory t256-fast-check-floorplan t256-fast-check-floorplan-bad t256-fast-check-floorplan-final
	$(MAKE) --no-print-directory t256-fast-stage-route-report
	$(MAKE) --no-print-directory check-port-skew check-port-skew-bad CLOCK_REPORT=$(T256_FAST_FLOW)/reports/final_clocks.rpt
	$(MAKE) --no-print-directory t256-fast-stage-table t256-fast-stage-table-bad t256-fast-hold-buffers
	$(MAKE) --no-print-directory t256-fast-bench-bad t256-fast-bench-four-state
	$(call reset_benches,$(T256_FAST_SRC)/files.f,$(T256_FAST_SIM),PERIOD_NS=0.833)

# The routed picture with the spare clusters drawn in, the source of
# doc/images/routed_t256_fast.png
t256-fast-picture: $(T256_FAST_FLOW)/6_final_spares.png

$(T256_FAST_FLOW)/6_final_spares.png: $(T256_FAST_FLOW)/6_final.png $(T256_FAST_FLOW)/spares.json flow/mark_picture.py
	python3 flow/mark_picture.py $(T256_FAST_FLOW)/6_final.png $(T256_FAST_FLOW)/spares.json \
		--die $$(python3 -c "import json; d=json.load(open('$(T256_FAST_FLOW)/floorplan.json')); print(d['die_width'], d['die_height'])") \
		--resolution 0.4 --out $@

# =============================================================================
# Hand-off views
# =============================================================================

# Release 1.4's views, with the speed grade's constraints
handoff-t256-fast: t256-fast
	$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(T256_FAST_FLOW) HANDOFF_DIR=build/handoff_t256_fast \
		HANDOFF_PIN_ORDER=doc/west_pin_order_t256.txt $(T256_FAST_VARS)

# =============================================================================
# Hold buffers
# =============================================================================

# Hold buffers of the final layout by path class, and the hold path through
# each of them
.PHONY: t256-fast-hold-buffers

t256-fast-hold-buffers: t256-fast
	$(MAKE) --no-print-directory hold-buffers hold-buffers-bad hold-paths $(T256_FAST_VARS) HOLD_FLOW=$(T256_FAST_FLOW)
