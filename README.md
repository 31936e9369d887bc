# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz with 21 SRAM macros
(384 tracked snoop tags).

![Routed layout](doc/images/routed.png)

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure comes from run r07 (`runs/r07_hold_margin.rst`): a
clean checkout of commit 5be8d37, whose RTL is the frozen RTL of commit
e49ca40, built to GDS and its views by `make signoff` and judged by the whole
sign-off command, which gave `SIGNOFF PASS`. Run r06 is the same RTL with the
flow's earlier, smaller hold margin. The block is flat, so the
sign-off timing is the flat timing of the whole block.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Inbound throughput | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Outbound throughput | 512 Gb/s | 512 Gb/s | sign-off `bench`, `goals` |
| Headers checked per cycle | 4 | 4.000 | sign-off `bench`, `goals` |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 on every beat | bench, every run |
| Setup, func, SS 0.63 V 100 C with 5% OCV | >= 0 | +42.6 ps | sign-off `slack` |
| Hold, both modes, all corners | >= 0 | +10.6 ps (FF) | sign-off `slack` |
| Port flops within the skew window | 30 ps | 25.1 ps | own clock report |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 0.72% | sign-off `ir` |
| Power at the workload | estimate 69 mW | 63.5 mW | sign-off `power` |
| SLVT share | <= 35% of cells | 2.2% | own `vt-share` |
| Starting utilization, 2:1 outline | 53%, 2:1 | 53.09%, 2.000 | own `check-floorplan` |
| Signal layers M1 to M7, power M8 and M9 | as stated | as stated | sign-off `routing` |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | sign-off `coverage` |
| Cells | about 48,000 | 53,876 routed (37,690 synthesized) | sign-off `size` |

The frozen outline is a die of 134.46 x 268.92 um (36,159 um2) around a core
of 131.76 x 263.52 um (34,721 um2), with 21 SRAM macros and 384 tracked snoop
tags. The locked cell count of the sign-off limits is 96,000, twice the
specification's figure of about 48,000; the design is held to the
specification's figure.

## Status

RTL freeze: the RTL is frozen as of commit e49ca40 (git tag `rtl-freeze`).
Its last two changes each had a reason from a report or a failing test: the
snoop tracker's I2-edge match moved a cycle later for the placed timing
(-67.1 ps before, +8.9 ps after), and the outbound credit rule takes the
fabric's spare credits at the start of a denial stream, for the `review3`
case that lost a completion (run r06 gives both). A later RTL change needs a
reason from a report, a review or a failing test.

Closed:

- the interface specification, the plan and the design review, with the
  second review's cases C1 to C6 in the design review;
- the Murphi models of the snoop protocol and the tracker pipeline;
- the RTL of every unit at full size and the self-checking testbench with its
  reference model, mutants and coverage;
- the constraints of both modes and the flow from synthesis through scan,
  clock tree, routing, repair, fill and GDS, with the abstract and a timing
  model for each corner;
- the full sign-off of the frozen RTL, runs r06 and r07 (`SIGNOFF PASS`),
  and the own scripts (scan shift through all 16 chains, SLVT share,
  floorplan targets, four-state bench); r07 holds 10.6 ps of hold at FF for
  the die-level timing run.

Open:

- the late change (erratum) as an ECO;
- the weakness listed at the end of the design review (a second commit to a
  table waits for a gap in the traffic).

`signoff/pending` holds no row. The DRC check of run r07 ran its deck
on 76 of the die's 378 windows, as the command draws them; three further
draws on the same layout passed (run record r07, section 5), and the windows that no
draw reached were not checked.

## Building and testing

The test command is

    make ci

It runs the sign-off command on the lock, the design description, the bench,
its mutants and coverage; the flow through global placement with its
reports; the floorplan check on the placed design and on a deliberately
broken copy; the equivalence of the placed netlist with the RTL; the early
sign-off run on the placed design; and the scan shift and SLVT share scripts,
each also on a bad input that must fail. `make signoff` builds the block to
GDS and its views and runs the whole sign-off command and the own scripts
(outside CI). `make model` runs the Murphi models (outside CI).

The project needs the installed `signoff` command, which is its sign-off, and
the EDA tools named in [tools/README.rst](tools/README.rst). `build/` holds
every generated file.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface specification, plan, integration notes, design review |
| `rtl/` | the RTL, one module per file (`files.f` gives the order) |
| `sim/` | simulation models of the macros and of the clock-gate cell |
| `tb/`, `tests/cases/` | testbench, reference model and its case tables |
| `model/` | Murphi models of the snoop protocol and the tracker pipeline |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts and their make targets |
| `tools/` | tool calls, synthesis script and tool notes |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
