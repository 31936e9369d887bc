# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz with 21 SRAM macros
(384 tracked snoop tags).

![Placed layout](doc/images/placed.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and the commit that made it. Nothing is signed off yet:
the block has been taken through placement only.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Inbound throughput | 512 Gb/s | 512 Gb/s | bench `workload`, sign-off `bench` check, commit of this README |
| Outbound throughput | 512 Gb/s | 512 Gb/s | same |
| Headers checked per cycle | 4 | 4.000 | same |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 on every beat | bench, every run |
| Setup at SS, 0.63 V, 100 C, OCV | WNS >= 0 | placed, ideal clocks: see runs/ | r02 (256 tags), r03 pending |
| Hold at SS and FF | >= 0 | not measured after a clock tree | open |
| Uncertainty 30 ps setup, 10 ps hold | in the SDC | in the SDC | sign-off `sdc` check (early) |
| West / east / register port delays | 650 / 450 ps, 40% | in the SDC | sign-off `sdc` check (early) |
| SLVT share | <= 35% of cells | 3.5% synthesized | r01 |
| Starting utilization, 2:1 outline | 53%, 2:1 | 53.01%, 2:1 | r02 (256 tags) |
| Signal layers M1 to M7, power M8 and M9 | as stated | set in the flow | not yet routed |
| Static IR drop | <= 3% per rail | not measured | open |

## Status

Closed: the interface specification and the plan, the protocol models of the
snoop path, the RTL of every unit at full size, the self-checking testbench
with its reference model, the constraints of both modes, and the flow through
floorplan, scan insertion and global placement, with its floorplan check.

Open: the clock tree, routing, GDS and the full sign-off run, power and IR
drop, the late change (erratum) as an ECO, and the hand-off views.

## Building and testing

The test command is

    make ci

It runs the sign-off command on the lock, the design description, the bench
and its mutants; the flow through global placement with its reports; the
floorplan check on the placed design and on a deliberately broken copy; the
equivalence of the placed netlist with the RTL; and the early sign-off run on
the placed design. `make model` runs the Murphi models (outside CI).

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
