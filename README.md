# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz with 21 SRAM macros
(384 tracked snoop tags).

The block exists at three levels. The frozen design is the signed-off layout
of the frozen RTL. The ECO design adds the late change of the specification,
which turns a permitted writeback into a class without write permission into
a clean eviction with an error completion, as an ECO on the frozen layout; it
is release 1.0. The low-power revision is the same function laid out again
from its RTL, with clock gates on the port ranks, counters and tracker valid
bits and on the registers that synthesis finds, in the same outline and with
the same pins; it is release 1.1 and draws 57.9 mW at the workload
against 1.0's 63.8 mW.

![Routed layout of release 1.1](doc/images/routed_lp.png)

## Targets and results

The table gives each target of the specification against the measured
figure of each level. All three columns come from run r11
(`runs/r11_release_1_1.rst`), in a clean checkout of commit be18399. There
`make signoff` built the three levels from the sources and signed off the
revision with its own scripts; the frozen design's run beside it lost one
tile of its routing check to the machine's memory limit, because a CI run
shared the machine, and `make signoff` stopped. The checkout was brought to
commit 5bc507d, which only runs the sign-off with fewer tool sessions at a
time and records the revision's figures, and without redoing any layout stage
`make signoff-cfw`, `make signoff-eco`, the check that release 1.0's final
DEF and GDS are those of run r09, and `make handoff` ran the rest of
`make signoff`. All three levels gave `SIGNOFF PASS`. The block is flat, so
the sign-off timing is the flat timing of the whole block.

| Target | Limit | Frozen design | 1.0: ECO design | 1.1: low-power revision | Check |
|---|---|---|---|---|---|
| Inbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Outbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Headers checked per cycle | 4 | 4.000 | 4.000 | 4.000 | sign-off `bench`, `goals` |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 on every beat | 7 / 4 on every beat | 7 / 4 on every beat | bench, every run |
| Setup, func, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.6 ps | +39.7 ps | +20.4 ps | sign-off `slack` |
| Hold, both modes, all corners | >= 0 | +10.6 ps (FF) | +11.3 ps (FF) | +11.3 ps (FF) | sign-off `slack` |
| Port registers' clock skew, func, SS | sign-off 50 ps, plan 30 ps | 21.7 ps | 20.8 ps | 24.7 ps | sign-off `clocks` |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 0.72% | VDD 0.78%, VSS 0.72% | VDD 0.68%, VSS 0.67% | sign-off `ir` |
| Power at the workload | 1.1 goal <= 60.0 mW | 63.5 mW | 63.8 mW | 57.9 mW | sign-off `power`, `goals` |
| SLVT share | <= 35% of cells | 2.2% | 2.4% | 5.8% | own `vt-share` |
| Starting utilization, 2:1 outline | 53%, 2:1 | 53.09%, 2.000 | same die and core | 53.00%, 2.000 | own `check-floorplan` |
| Die area (outline goal) | <= 36,160 um2 | 36,159 um2 | 36,159 um2 | 36,159 um2 | sign-off `goals` |
| Signal layers M1 to M7, power M8 and M9 | as stated | as stated | as stated | as stated | sign-off `routing` |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Full scan, clock gating | all flops on chains | 16 chains, 57 gates | 16 chains, 57 gates | 16 chains, 315 gates | own `scan-shift` |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Ports and pin order kept | as 1.0 | -- | as frozen | unchanged | sign-off `frozen` |
| Outline, pins, macro placement unchanged | as frozen | -- | unchanged | -- | sign-off `frozen`, own `check-floorplan-eco` |
| Changed standard-cell instances | <= 3% | -- | 2.03% (1,093 of 53,876) | -- | sign-off `goals` |
| Cells | about 48,000 | 53,876 (37,690 synthesized) | 54,689 (37,924 synthesized) | 55,290 (37,467 synthesized) | sign-off `size` |

All three levels have the die of 134.46 x 268.92 um (36,159 um2) around a
core of 131.76 x 263.52 um (34,721 um2). The revision's outline comes from
53% of its own synthesized cells (5,904.0 um2) and macros, which rounds to
the same core. The specification's figure of about 48,000 cells was an
estimate, and the design is neither padded nor cut to meet it (*Ambertide-CFW
block plan*, section 1.2). The locked size limit plans 96,000 cells.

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
`build/handoff/`, and `make handoff-lp` those of release 1.1 into
`build/handoff_lp/`: the GDS, the LEF abstract, the Liberty timing model at
SS and at FF (each written in a session of its own), the netlist, the SPEF of
each extraction corner, the SDC of both modes (also resolved for an
integrator without the sign-off installation), the west-edge pin order and a
table of boundary paths that compares each model with the layout's flat
timing. The integration notes (sections 6 and 8) list what each view holds
and leaves out, and what changes for the die with release 1.1.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Levels | Run |
|---|---|---|---|
| 1.0 | 4ab8bd0 | frozen design `cfw` and ECO design `cfw_eco`; the release is the ECO design | r09 (`runs/r09_release.rst`) |
| 1.1 | 5bc507d | low-power revision `cfw_lp`, with both levels of 1.0 rebuilt unchanged | r11 (`runs/r11_release_1_1.rst`) |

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
- the low-power revision, run r11, and release 1.1.

Open and listed:

- a second commit to a table waits for a gap in the traffic; a stream of
  requests from the peer can hold it back indefinitely (interface
  specification, section 8.2, and design review, section 3);
- the frozen text's missing time at which a `LINK` write takes effect and the
  missing bound on `reg_irq` latency (design review, E12), and no test yet of
  an event in the cycle of a write that clears its interrupt bit or counter
  (E7);
- the DRC check runs the kit's deck on 76 of the die's 378 windows per draw,
  as the command draws them; the windows that no draw reached were not
  checked;
- mutant survivors, each argued unobservable in `tb/README.rst`, sections 6,
  7.5 and 8.2;
- the revision's extra bench counts for its mutants and coverage but not at
  a release, where the locked bench alone stands.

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
and each step with its log in `build/ci/`. In a clean clone of commit 9abc564
CI took 924 s for its 23 steps and failed only the derivative's function
check, whose coverage build stops the `reset_core` run at cycle 2214 with
`fdi_rx_ready` high during the core reset, although the bench's own run of
that test passes.

`make signoff` (outside CI) builds the three levels from the sources, runs
the whole sign-off command on each with its own scripts, checks release
1.0's final DEF and GDS against the content hashes of run r09
(`runs/release_1.0_layouts.txt`), and writes the hand-off views of both
releases. `make signoff-cfw`, `make signoff-eco` and `make signoff-lp` do one
level each. `make release` applies the release bars to the three levels.
`make lp-stage-STAGE` runs a stage of the flow on the revision
(`lp-stage-place`, `lp-stage-finish`), and `make power-report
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
| `sim/` | simulation models of the macros and of the clock-gate cell |
| `tb/`, `tests/` | testbench, reference model, its case tables and the revision's directed bench |
| `model/` | Murphi models of the snoop protocol and the tracker pipeline |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts, the ECO stage, power report and the hand-off views |
| `tools/` | tool calls, synthesis script and tool notes |
| `signoff/` | sign-off configurations of the three levels and the locked limits |
| `runs/` | run table, run records, sign-off figures and release 1.0's layout hashes |
