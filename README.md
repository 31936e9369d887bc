# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz with 21 SRAM macros
(384 tracked snoop tags).

The block exists at two levels. The frozen design is the signed-off layout
of the frozen RTL. The ECO design adds the late change of the
specification, which turns a permitted writeback into a class without write
permission into a clean eviction with an error completion, as an ECO on the
frozen layout. Release 1.0 is the ECO design.

![Routed layout of the ECO design](doc/images/routed.png)

## Targets and results

The table gives each target of the specification against the measured
figure of each level. Both columns come from run r09 (`runs/r09_release.rst`):
one `make signoff` in a clean checkout of commit a73fc11, which built the frozen
design to GDS, applied the erratum's patch and the ECO stage to it, and ran
the whole sign-off command on both levels with the outline goal in the
locked limits, then the own scripts. Both gave `SIGNOFF PASS`. The block is
flat, so the sign-off timing is the flat timing of the whole block.

| Target | Limit | Frozen design | ECO design | Check |
|---|---|---|---|---|
| Inbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Outbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Headers checked per cycle | 4 | 4.000 | 4.000 | sign-off `bench`, `goals` |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 on every beat | 7 / 4 on every beat | bench, every run |
| Setup, func, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.6 ps | +39.7 ps | sign-off `slack` |
| Hold, both modes, all corners | >= 0 | +10.6 ps (FF) | +11.3 ps (FF) | sign-off `slack` |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 0.72% | VDD 0.78%, VSS 0.72% | sign-off `ir` |
| Power at the workload | estimate 65 mW | 63.5 mW | 63.8 mW | sign-off `power` |
| SLVT share | <= 35% of cells | 2.2% | 2.4% | own `vt-share` |
| Starting utilization, 2:1 outline | 53%, 2:1 | 53.09%, 2.000 | same die and core | own `check-floorplan` |
| Die area (outline goal) | <= 36,160 um2 | 36,159 um2 | 36,159 um2 | sign-off `goals` |
| Signal layers M1 to M7, power M8 and M9 | as stated | as stated | as stated | sign-off `routing` |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off `coverage` |
| Outline, pins, macro placement unchanged | as frozen | -- | unchanged | sign-off `frozen`, own `check-floorplan-eco` |
| Changed standard-cell instances | <= 3% | -- | 2.03% (1,093 of 53,876) | sign-off `goals` |
| Cells | about 48,000 | 53,876 (37,690 synthesized) | 54,689 (37,924 synthesized) | sign-off `size` |

The frozen outline is a die of 134.46 x 268.92 um (36,159 um2) around a core
of 131.76 x 263.52 um (34,721 um2). The specification's figure of about
48,000 cells was an estimate, and the design is neither padded nor cut to
meet it: at the top tag count of 384 the block synthesizes to 37,690 cells,
and its final layout holds 53,876 without taps and fillers (*Ambertide-CFW
block plan*, section 1.2). The locked size limit plans 96,000 cells.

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
`changed_instances_pct`). The plan derives the change (section 6.7).

## Hand-off views

`make handoff` writes the views of the ECO layout into `build/handoff/`: the
GDS, the LEF abstract, the Liberty timing model at SS and at FF (each written
in a session of its own), the netlist, the SPEF of each extraction corner,
the SDC of both modes (also resolved for an integrator without the sign-off
installation), the west-edge pin order and a table of boundary paths that
compares each model with the layout's flat timing. The integration notes
(section 6) list what each view holds and leaves out.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Levels | Run |
|---|---|---|---|
| 1.0 | 4ab8bd0 | frozen design `cfw` and ECO design `cfw_eco`; the release is the ECO design | r09 (`runs/r09_release.rst`) |

Release 1.0 (commit 4ab8bd0) is the ECO design: the frozen RTL of commit
e49ca40 with the erratum's patches, laid out as an ECO on the frozen layout,
with the views of `make handoff`. Its figures are those of the
ECO column above (run r09). Commit 4ab8bd0 differs from a73fc11, whose clean
checkout `make signoff` built and signed off both levels, only by the run
record, `runs/signoff.csv` and documents.

In that checkout, brought to 4ab8bd0, the sign-off command ran with the
release bars on both levels (`signoff run ... --release`, as `make release`
does, the two side by side on 7 cores each): `SIGNOFF PASS cfw_eco` with 30
checks passed, `record` included, and `SIGNOFF PASS cfw` with 29 passed. No
item was open (the list of open items held no row). `lock` had nothing to compare
with outside the work area; `signoff lock` in the work area gives `LOCK
PASS`.

## Status

Closed:

- the interface specification, the plan and the design review, with the
  review cases of the plan (R1 to R10, C1 to C6) and of the late change (E1
  to E12);
- the Murphi models of the snoop protocol and the tracker pipeline;
- the RTL of every unit at full size, frozen as of commit e49ca40 (the
  freeze commit), and the self-checking testbench with its reference model,
  mutants and coverage, at both levels;
- the constraints of both modes and the flow from synthesis through scan,
  clock tree, routing, repair, fill and GDS;
- the late change as an ECO on the frozen layout, and the hand-off views;
- the full sign-off of both levels, run r09, and release 1.0 with the release
  bars on both levels.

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
- mutant survivors, each argued unobservable in `tb/README.rst`, section 6.

`tb/pending` is the one list of open items; it holds one row while the
low-power revision is built.

## Building and testing

The test command is

    make ci

It runs the sign-off command on the lock, the design description, the bench,
its mutants and coverage, at both levels; the flow through global placement
with its reports; the floorplan check on the placed design and on a
deliberately broken copy; the equivalence of the placed netlist with the RTL;
the early sign-off run on the placed design; and the scan shift and SLVT
share scripts, each also on a bad input that must fail. `make signoff` builds
both levels from the sources and runs the whole sign-off command on each, the
own scripts on both final layouts and `make handoff` (outside CI).
`make release` applies the release bars to both. `make model` runs the Murphi
models (outside CI).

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
| `sim/` | simulation models of the macros and of the clock-gate cell |
| `tb/`, `tests/cases/` | testbench, reference model and its case tables |
| `model/` | Murphi models of the snoop protocol and the tracker pipeline |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts, the ECO stage and the hand-off views |
| `tools/` | tool calls, synthesis script and tool notes |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `runs/` | run table and run records |
