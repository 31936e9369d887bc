# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz with 21 SRAM macros
(384 tracked snoop tags), or 17 in the 256-tag derivative.

The block exists at four levels. The frozen design is the signed-off layout
of the frozen RTL. The ECO design adds the late change of the specification,
which turns a permitted writeback into a class without write permission into
a clean eviction with an error completion, as an ECO on the frozen layout; it
is release 1.0. The low-power revision is the same function laid out again
from its RTL, with clock gates on the port ranks, counters and tracker valid
bits and on the registers that synthesis finds, in the same outline and with
the same pins; it is release 1.1 and draws 57.9 mW at the workload
against 1.0's 63.8 mW. The 256-tag derivative is release 1.1's function
with the snoop tracker sized for 256 tags, two banks a slot split by tag
parity, laid out again in an outline of its own with 1.1's ports and pin
order; it draws 51.15 mW on a die of 33,452 um2.

![Routed layout of the 256-tag derivative](doc/images/routed_t256.png)

## Targets and results

The table gives each target of the specification against the measured
figure of each level. All four columns come from run r17
(`runs/r17_four_levels.rst`): one `make signoff` in a clean clone of commit
f7dab5f, with nothing else on the machine, which built the four levels from
the sources, signed each off with its own scripts and wrote the hand-off
views in 70.5 minutes, at a peak of 32.3 GB of the machine's 47 GB. Every
level gave `SIGNOFF PASS`. The frozen, ECO and revision layouts are byte
for byte those of runs r09 and r11. The block is flat, so the sign-off
timing is the flat timing of the whole block.

| Target | Limit | Frozen design | 1.0: ECO design | 1.1: low-power revision | 256-tag derivative | Check |
|---|---|---|---|---|---|---|
| Inbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Outbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Headers checked per cycle | 4 | 4.000 | 4.000 | 4.000 | 4.000 | sign-off `bench`, `goals` |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 on every beat | 7 / 4 on every beat | 7 / 4 on every beat | 7 / 4 on every beat | bench, every run |
| Setup, func, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.6 ps | +39.7 ps | +20.4 ps | +23.1 ps | sign-off `slack` |
| Hold, both modes, all corners | >= 0 | +10.6 ps (FF) | +11.3 ps (FF) | +11.3 ps (FF) | +9.0 ps (FF) | sign-off `slack` |
| Port registers' clock skew, func, SS | sign-off 50 ps, plan 30 ps | 21.7 ps | 20.8 ps | 24.7 ps | 42.8 ps (plan missed) | sign-off `clocks` |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 0.72% | VDD 0.78%, VSS 0.72% | VDD 0.68%, VSS 0.67% | VDD 0.92%, VSS 0.70% | sign-off `ir` |
| Power at the workload | 1.1 goal <= 60.0 mW, derivative <= 54.0 mW | 63.5 mW | 63.8 mW | 57.9 mW | 51.15 mW | sign-off `power`, `goals` |
| SLVT share | <= 35% of cells | 2.2% | 2.4% | 5.8% | 2.4% | own `vt-share` |
| Starting utilization, 2:1 outline | 53%, 2:1 | 53.09%, 2.000 | same die and core | 53.00%, 2.000 | 52.93%, 2.000 | own `check-floorplan` |
| Die area (outline goal) | <= 36,160 um2; derivative <= 33,900 um2 | 36,159 um2 | 36,159 um2 | 36,159 um2 | 33,452 um2 | sign-off `goals` |
| Signal layers M1 to M7, power M8 and M9 | as stated | as stated | as stated | as stated | as stated | sign-off `routing` |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Full scan, clock gating | all flops on chains | 16 chains, 57 gates | 16 chains, 57 gates | 16 chains, 315 gates | 16 chains, 307 gates | own `scan-shift` |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Ports and pin order kept | as 1.0 / as 1.1 | -- | as frozen | unchanged | unchanged | sign-off `frozen` |
| Outline, pins, macro placement unchanged | as frozen | -- | unchanged | -- | -- | sign-off `frozen`, own `check-floorplan-eco` |
| Changed standard-cell instances | <= 3% | -- | 2.03% (1,093 of 53,876) | -- | -- | sign-off `goals` |
| Cells | about 48,000 | 53,876 (37,690 synthesized) | 54,689 (37,924 synthesized) | 55,290 (37,467 synthesized) | 52,309 (35,382 synthesized) | sign-off `size` |

The three released levels have the die of 134.46 x 268.92 um (36,159 um2)
around a core of 131.76 x 263.52 um (34,721 um2). The revision's outline
comes from 53% of its own synthesized cells (5,904.0 um2) and macros, which
rounds to the same core. The derivative's 5,599.7 um2 of cells and
11,376.3 um2 of macros give a core of 126.63 x 253.26 um and a die of
129.33 x 258.66 um (33,452 um2). The specification's figure of about
48,000 cells was an estimate, and the design is neither padded nor cut to
meet it (*Ambertide-CFW block plan*, section 1.2). The locked size limit
plans 96,000 cells.

## Release 1.1: the low-power revision

The block is placed three times on each of four compute dies, so its own
power counts twelve times. Release 1.0 drew 63.8 mW at the workload, of which
39.1 mW are the macros' figures and 24.6 mW the block's own cells. The plan
breaks the latter down by class and rank from the sign-off power table
(section 7.3) and derives the measures (section 7.4):

- P1: clock gates on the port ranks I1 and O1, opened by the port's valid
  bit, which the workload holds high in 44% of its cycles (`lp/rtl.patch`);
- P2: clock gates on the violation and drop counters and on the tracker's
  valid bits, opened by reset, a clear or an event of their own (`lp/rtl.patch`);
- P3: clock gates that synthesis chooses from the workload's activity for 810
  enable flops (`tools/synth.tcl`, `make lp-activity`);
- P4: registers equal to others merged and unread ones removed by synthesis,
  388 flops;
- P5: the clock tree's branches behind the new gates switch only when these
  open.

The RTL change is a patch on the ECO design's RTL (`lp/rtl.patch`), applied
to a copy in `build/lp/src`, so both levels of 1.0 still rebuild byte for
byte (`make check-1.0-layouts`, run r11). The locked bench passes on it
unchanged with its mutants and coverage, and a directed bench of its own
(`tests/cfw_reset_tags_tb.sv`) answers the review's finding that no run
showed a core reset clearing the outstanding tags (design review, section 5).
The block's power by class is given below (sign-off power tables of runs r09
and r11, `flow/power_breakdown.py`).

| Class | 1.0 | 1.1 | Change |
|---|---|---|---|
| Flops | 11.51 mW | 7.74 mW | -3.78 mW |
| Clock buffers | 5.85 mW | 5.19 mW | -0.66 mW |
| Synthesized logic | 2.94 mW | 2.37 mW | -0.56 mW |
| Repair buffers | 2.47 mW | 1.42 mW | -1.06 mW |
| Port buffers | 1.12 mW | 1.22 mW | +0.10 mW |
| Hold buffers | 0.70 mW | 0.71 mW | +0.01 mW |
| Clock gates | 0.06 mW | 0.16 mW | +0.11 mW |
| Macro pins and ties | 0.12 mW | 0.12 mW | 0.00 mW |
| Block cells | 24.64 mW | 18.81 mW | -5.83 mW |
| Macros (specification's figures) | 39.1 mW | 39.1 mW | 0.0 mW |
| Total at the workload | 63.8 mW | 57.9 mW | -5.9 mW |

The plan gives each measure's expected and measured saving (section 7.5).
The revision's ports, pin order on every edge, die and bumps are those of
1.0, which the sign-off `frozen` check compares with the ECO layout. Its
timing is tighter at the west inputs, since the port ranks now sit behind
gates (plan, section 5.2).

## The 256-tag derivative

The specification plans 256 tracked snoop tags and accepts 192 to 384;
releases 1.0 and 1.1 track 384 in 12 tracker macros. The derivative
(`cfw_t256`) is release 1.1's RTL with `TRACKER_TAGS` at 256
(`t256/rtl.patch`, applied to a copy in `build/t256/src`, so that both
releases still rebuild byte for byte), which gives each slot two 128x64
tracker banks split by tag parity: 8 tracker macros and 17 macros in all.
A second patch (`t256/reset_outputs.patch`) clears its four control outputs
(`fdi_rx_ready`, `fdi_tx_valid`, `fab_tx_valid`, `fab_rx_credit`) as soon as
the core reset asserts. The locked bench asserts that reset on a clock edge
at 256 tags, where releases 1.0 and 1.1, which clear them at the next edge,
can leave them high for one cycle (design review, D13; interface
specification, section 9.1). Only release 1.2 carries this change.
The locked bench runs on it unchanged with `CFW_TB_TAGS` at 256 from the
bench's defines. It is laid out again from its RTL by the same scripts, with
its own outline and bumps, and keeps release 1.1's ports and the order of its
pins on every edge, which the sign-off `frozen` check compares with 1.1's
final layout. The plan derives its outline, macro field, pins, bumps, tracker
paths and power (section 9), and the design review holds the cases worked
through that section (section 6, D1 to D13). What it changes and saves
against release 1.1 is given below (runs r11 and r17, power by class from
`flow/power_breakdown.py` on each sign-off run's power table).

| Figure | 1.1 | Derivative | Change |
|---|---|---|---|
| SRAM macros | 21 (12 tracker banks) | 17 (8 tracker banks) | -4 |
| Die | 134.46 x 268.92 um, 36,159 um2 | 129.33 x 258.66 um, 33,452 um2 | -2,707 um2 (-7.5%) |
| Synthesized cells | 37,467 (5,904.0 um2) | 35,382 (5,599.7 um2) | -2,085 |
| Final cells | 55,290 | 52,309 | -2,981 |
| Supply bumps | 21 | 18 | -3 |
| Flops | 7.74 mW | 7.73 mW | -0.01 mW |
| Clock buffers | 5.19 mW | 5.15 mW | -0.04 mW |
| Synthesized logic | 2.37 mW | 1.97 mW | -0.40 mW |
| Repair buffers | 1.42 mW | 1.27 mW | -0.15 mW |
| Port buffers | 1.22 mW | 1.06 mW | -0.16 mW |
| Hold buffers | 0.71 mW | 0.71 mW | 0.00 mW |
| Clock gates | 0.16 mW | 0.16 mW | 0.00 mW |
| Block cells | 18.81 mW | 18.05 mW | -0.76 mW |
| Macros with their pins | 39.1 mW | 33.1 mW | -6.0 mW |
| Total at the workload | 57.9 mW | 51.15 mW | -6.8 mW (goal <= 54.0 mW) |

The fabric beside the derivative must send snoop tags below 256 and at most
one snoop of each parity a beat; a snoop that breaks this is forwarded,
logged as a fabric contract error and not recorded (integration notes,
section 9). A directed bench (`tests/cfw_snoop_banks_tb.sv`) checks each
such case and refuses three mutants of the bank and range rules.

## The late change

The erratum is specified in the interface specification (section 5.5), was
reviewed before its RTL (design review, section 4), and is kept as patches to
a copy of the RTL and testbench (`eco/rtl.patch`, `eco/bench.patch`), so that
`make` still rebuilds the frozen design. `make eco` builds the ECO layout from
the frozen one: it synthesizes the patched copy, finds the difference against
the frozen layout's netlist by name (`eco/netlist_diff.py`), applies it with
every frozen cell locked, repairs, routes the changed nets, fills and writes
the GDS (`flow/eco_patch.tcl`, run r08).

The changed-instance count is taken against the frozen layout's 53,876
standard cells without taps and fillers, counting cells added, removed,
resized and moved. Run r09 added 953 (656 of the patch's 688 gates, which
the repair thinned, 84 registers and 213 repair cells) and removed 140, and
resized or moved none: 1,093 instances, 2.03%
(`build/eco/flow/reports/eco_changed_instances.rpt`, and the sign-off figure
`changed_instances_pct`). The sign-off `frozen` check excepts from the
placement item exactly the 140 removed instances by name, which
`make check-frozen-except` keeps equal to the netlist difference's list and
the ECO stage's own removal. The plan derives the change (section 6.7).

## Hand-off views

`make handoff` writes the views of release 1.0 (the ECO layout) into
`build/handoff/`, those of release 1.1 into `build/handoff_lp/` and those
of the 256-tag derivative into `build/handoff_t256/` (`make handoff-lp`,
`make handoff-t256` for one of them): the GDS, the LEF abstract, the Liberty timing model at
SS and at FF (each written in a session of its own), the netlist, the SPEF of
each extraction corner, the SDC of both modes (also resolved for an
integrator without the sign-off installation), the west-edge pin order and a
table of boundary paths that compares each model with the layout's flat
timing. The integration notes (sections 6, 8 and 9) list what each view
holds and leaves out, what changes for the die with release 1.1, and the
derivative's die, pins, bumps and the fabric's narrower snoop rule.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Levels | Run |
|---|---|---|---|
| 1.0 | 4ab8bd0 | frozen design `cfw` and ECO design `cfw_eco`; the release is the ECO design | r09 (`runs/r09_release.rst`) |
| 1.1 | 5bc507d | low-power revision `cfw_lp`, with both levels of 1.0 rebuilt unchanged | r11 (`runs/r11_release_1_1.rst`) |
| 1.2 | 36b49f3 | 256-tag derivative `cfw_t256`, with the three levels of 1.0 and 1.1 rebuilt unchanged | r17 (`runs/r17_four_levels.rst`) |

Release 1.0 (commit 4ab8bd0) is the ECO design: the frozen RTL of commit
e49ca40 with the erratum's patches, laid out as an ECO on the frozen layout,
with the views of `make handoff`. Its figures are those of run r09, which run
r11 repeated on layouts whose content hashes equal r09's. Commit 4ab8bd0
differs from a73fc11, whose clean checkout `make signoff` built and signed off
both levels, only by the run record, `runs/signoff.csv` and documents. In that
checkout, brought to 4ab8bd0, the sign-off command ran with the release bars
on both levels: `SIGNOFF PASS cfw_eco` with 30 checks passed, `record`
included, and `SIGNOFF PASS cfw` with 29 passed.

Release 1.1 (commit 5bc507d) is the low-power revision: the ECO design's
RTL with `lp/rtl.patch`, synthesized for power from the workload's activity
and laid out from scratch in 1.0's outline, with the views of
`make handoff-lp`. Its figures are those of the 1.1 column above (run r11).
Commit 5bc507d differs from be18399, whose clean checkout `make signoff`
built the three levels, only by the sign-off calls of the Makefile (seven
tool sessions a run) and the revision's rows of `runs/signoff.csv`. In that
checkout, brought to 5bc507d, the sign-off command ran with the release bars
on the revision (`signoff run signoff/cfw_lp.toml --release`, as
`make release` does): `SIGNOFF PASS cfw_lp` with 30 checks passed, `record`
included, with no open item. In the same checkout both levels of 1.0 passed
their whole sign-off runs again (`SIGNOFF PASS cfw`, 28 checks, and
`SIGNOFF PASS cfw_eco`, 29 checks), and their final DEF and GDS
hashed to run r09's. Later commits add documents, run records, the picture,
and the split of `make handoff` into `handoff-views` for one layout, which
writes the same views. `lock` had nothing to compare with outside the work
area; `signoff lock` in the work area gives `LOCK PASS`.

Release 1.2 (commit 36b49f3) is the 256-tag derivative: release 1.1's RTL
with `t256/rtl.patch` and `t256/reset_outputs.patch`, laid out from its RTL
in its own outline with 1.1's pins, with the views of `make handoff-t256`.
Its figures are those of the derivative's column above (run r17). Commit
36b49f3 differs from f7dab5f, whose clean checkout `make signoff` built and
signed off all four levels with `SIGNOFF PASS` at each and ran the own
scripts, the check of the released layouts and the hand-off views, only by
the derivative's rows of `runs/signoff.csv`. In that checkout, brought to
36b49f3, the sign-off command ran with the release bars on the derivative
(`signoff run signoff/cfw_t256.toml --release`): `SIGNOFF PASS cfw_t256`
with 30 checks passed, `record` included (19 figures within their bounds),
and no open item. At the release the extra benches do not count, so the
locked bench alone caught 30 of 30 mutants and 18 of 20 in control logic.
Release 1.2 carries the change of design review case D13, and releases 1.0
and 1.1 do not.

## Status

Closed:

- the interface specification, the plan and the design review, with the
  review cases of the plan (R1 to R10, C1 to C6), of the late change (E1 to
  E12) and of the low-power revision (L1 to L9);
- the Murphi models of the snoop protocol and the tracker pipeline;
- the RTL of every unit at full size, frozen as of commit e49ca40 (the
  freeze commit), and the self-checking testbench with its reference model,
  mutants and coverage, at every level;
- the constraints of both modes and the flow from synthesis through scan,
  clock tree, routing, repair, fill and GDS, with a power report of its own
  at every stage (`make power-report`);
- the late change as an ECO on the frozen layout, and the hand-off views;
- release 1.0, run r09, with the findings on it mended (release table,
  pinned python-sat install, exact frozen exceptions, no copy of the bench
  description);
- the low-power revision, run r11, and release 1.1;
- the findings on 1.1: the early sign-off run of every level in CI,
  and E7 and E12 stated in the interface specification (sections 5.1, 7.2
  and 7.3) and tested by a directed bench at every level
  (`tests/cfw_irq_link_tb.sv`, with three refused mutants);
- the 256-tag derivative's plan (section 9), review (design review,
  section 6: D1 to D13), layout and hand-off views, with a directed bench of
  its snoop banks (`tests/cfw_snoop_banks_tb.sv`) and the table commit
  bench of every level (`tests/cfw_commit_reads_tb.sv`);
- one uninterrupted `make signoff` from a clean checkout with SIGNOFF PASS
  at all four levels and the own scripts passing (run r17), and release 1.2
  (commit 36b49f3).

Open and listed:

- a second commit to a table waits for a gap in the traffic; a stream of
  requests from the peer can hold it back indefinitely (interface
  specification, section 8.2, and design review, section 3);
- releases 1.0 and 1.1 clear their four control outputs at the first clock
  edge after the core reset asserts, so an assertion on an edge can leave
  them high for one cycle (interface specification, section 9.1; design
  review, D13); only release 1.2 clears them as the reset asserts;
- the derivative's port registers spread 42.8 ps from their mean at SS
  (`i7_valid`, one of the flops of D13), under the sign-off limit of 50 ps
  but over the plan's own 30 ps (plan, section 9.6; design review, D6);
- the derivative's worst hold slack is +9.0 ps at FF, on a scan path inside
  the block, under the flow's 12 ps margin that keeps room for the die's
  flat timing; the die's flat timing of the derivative was not run;
- the derivative's `ID` reads as release 1.1's, so the die's software must
  know which block it drives (design review, D3);
- an event at the edge of a counter clear keeps its `IRQ_STATUS` bit but is
  cleared from the count, since the counter clear acts one edge after the
  write edge (interface specification, section 7.3, states it so);
- the DRC check runs the kit's deck on 76 of the die's 378 windows per draw,
  as the command draws them; the windows that no draw reached were not
  checked;
- mutant survivors, each argued unobservable in `tb/README.rst`, sections 6,
  7.5 and 8.3; the derivative's survivor `cfw_home_table.sv:37` (slot 2's
  table read stuck at 0 in the commit copy's free-cycle condition) is caught
  by the table commit bench (`tests/cfw_commit_reads_tb.sv`, section 10),
  an extra bench, and by no run of the locked bench;
- the extra benches count for mutants and coverage but not at a release,
  where the locked bench alone stands.

`tb/pending` is the one list of open items of the sign-off command; it holds
no row.

## Building and testing

The test command is

    make ci

It runs the sign-off command on the lock, the design description, the bench,
its mutants and coverage, at each level; the flow through global placement for
the frozen design, with its reports, and for the revision and the derivative;
the floorplan check on the placed frozen design and derivative, each also on a
deliberately broken copy; the equivalence of the placed netlist with the RTL;
the early sign-off run at each level, on the ECO design's synthesized netlist
and on the other levels' placed designs; and the scan shift and SLVT share
scripts, each also on a bad input that must fail. The steps run in groups side
by side (`CI_GROUPS` in the `Makefile`), each layout group on cores of its own
and each step with its log in `build/ci/`. In a clean clone of commit f768c31,
with a bare environment and an empty `HOME`, CI passed all 23 steps in
392 s, and no level has an open item.

`make signoff` (outside CI) builds the four levels from the sources, two
layouts at a time on cores of their own, runs the whole sign-off command on
each with its own scripts, the first two side by side with five tool sessions each,
checks the final DEF and GDS of releases 1.0 and 1.1 against the content
hashes of runs r09 and r11 (`runs/release_1.0_layouts.txt`,
`runs/release_1.1_layouts.txt`, `make check-release-layouts`), and writes
the hand-off views of every release. Each sign-off run's wall time and the
machine's peak memory in use go to `build/signoff/memory_LEVEL.txt`, and
those of the whole run to `build/signoff/memory_signoff.txt`. One sign-off
run with seven sessions peaked at 23.4 GB of the machine's 47 GB (run r12),
which set the pairs; a pair peaked at 35.7 GB (run r15). The ECO design and
the derivative are then signed off alone, one after the other, with ten
sessions each, since the derivative's `rtl` check failed beside another run
(runs r13 and r15). The whole `make signoff` took 70.5 minutes at a peak of
32.3 GB in run r17. `make signoff-cfw`, `make signoff-eco`, `make
signoff-lp` and `make signoff-t256` do one level each. `make release`
applies the release bars to the four levels.
`make lp-stage-STAGE` and `make t256-stage-STAGE` run a stage of the flow
on the revision or the derivative (`lp-stage-place`, `t256-stage-finish`), and `make power-report
POWER_DIR=build/lp/flow POWER_STAGE=3_cts POWER_SRC=build/lp/src` gives a
stage's power at the workload. `make model` runs the Murphi models (outside
CI).

The project needs the installed `signoff` command, which is its sign-off, and
the EDA tools named in [tools/README.rst](tools/README.rst). The ECO's netlist
difference needs python-sat: `make eco`, and so `make signoff`, first installs
python-sat 1.9.dev24 and its one dependency six 1.17.0 from PyPI, each pinned
to that version in `eco/eco.mk`, into `build/python` (`make eco-python`; the
install is redone only when a pin changes), and runs the netlist difference
with that folder as its only package folder. `build/` holds every generated
file.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface specification, plan, integration notes, design review |
| `rtl/` | the RTL of the frozen design, one module per file (`files.f` gives the order) |
| `eco/` | the erratum's patches, its make include and the netlist difference |
| `lp/` | the low-power revision's RTL patch and its make include |
| `t256/` | the 256-tag derivative's RTL patch and its make include |
| `sim/` | simulation models of the macros and of the clock-gate cell |
| `tb/`, `tests/` | testbench, reference model, its case tables, and the directed benches with their mutants |
| `model/` | Murphi models of the snoop protocol and the tracker pipeline |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts, the ECO stage, power report and the hand-off views |
| `tools/` | tool calls, synthesis script and tool notes |
| `signoff/` | sign-off configurations of the four levels and the locked limits |
| `runs/` | run table, run records, sign-off figures and the released layouts' hashes |
