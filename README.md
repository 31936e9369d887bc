# Ambertide-CFW

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(UCIe FDI, west) and the coherent fabric (east) of a compute die. It checks
every inbound header against a home-range table, an agent permission table
and a snoop tracker, removes what the policy denies with fixed latency, and
answers denied requests with error completions merged into free outbound
header slots. It is one flat block in ASAP7 at 1.0 GHz, and at 1.2 GHz in
its speed grade. The block exists at the seven levels below. Every level
now holds its control and register-port outputs low as soon as their reset
asserts, with every functional flop on the scan chains; these layouts are
candidates 1.0.1 to 1.4.1 of the five releases, each signed off, not yet
released.

| Level | Name | What it is |
|---|---|---|
| `cfw` | frozen design | the signed-off layout of the frozen RTL, 384 snoop tags, 21 SRAM macros |
| `cfw_eco` | ECO design, release 1.0 | the specification's late change as an ECO on the frozen layout |
| `cfw_lp` | low-power revision, release 1.1 | the same function laid out again with more clock gates, same outline and pins |
| `cfw_t256` | 256-tag derivative, release 1.2 | release 1.1 with 256 tags in 17 macros, in an outline of its own with 1.1's pins |
| `cfw_t256_spare` | spare base | release 1.2's RTL laid out again in its die with 688 spare cells in 43 clusters |
| `cfw_t256_metal` | metal ECO, release 1.3 | the spare base with its own `ID`, changed in metal only |
| `cfw_t256_fast` | speed grade, release 1.4 | release 1.3's function at 0.833 ns in its die, with an ungated I1 rank and its own `ID` |

![Routed layout of the speed grade, candidate 1.4.1, spare clusters in red](doc/images/routed_t256_fast.png)

## Targets and results

The table gives each target of the specification against the measured
figure of each level, from run r28
([runs/r28_scan_outputs.rst](runs/r28_scan_outputs.rst)): every level laid
out again from the inputs of commit 7d362cd, with its port outputs gated
after scan flops, and run through the whole sign-off command with its own
scripts in the work area. The command gave `SIGNOFF PASS` at all seven
levels and every own script passed. The figures of releases 1.0 to 1.4
(runs r21 and r25, and the uninterrupted `make signoff` of run r26) stand
beside the candidates' in the release notes (section 6.3). The speed
grade's limits are those of its own locked file where they differ. The block
is flat, so sign-off timing is the whole block's.

| Target | Limit | Frozen design | 1.0.1: ECO design | 1.1.1: low-power revision | 1.2.1: 256-tag derivative | Spare base | 1.3.1: metal ECO | 1.4.1: speed grade | Check |
|---|---|---|---|---|---|---|---|---|---|
| Run, layout inputs |  | r28, 7d362cd | r28, 7d362cd | r28, 7d362cd | r28, 7d362cd | r28, 7d362cd | r28, 7d362cd | r28, 7d362cd |  |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | sign-off, all checks |
| Inbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 614.65 Gb/s (>= 614.6) | sign-off `bench`, `goals` |
| Outbound throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 614.65 Gb/s (>= 614.6) | sign-off `bench`, `goals` |
| Headers checked per cycle | 4 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | sign-off `bench`, `goals` |
| Inbound / outbound latency | 7 / 4 cycles | 7 / 4 | 7 / 4 | 7 / 4 | 7 / 4 | 7 / 4 | 7 / 4 | 7 / 4 | bench, every run |
| Error completion for each denied request or writeback | every one (requirement 1) | 1 denial per cycle against a saturated fabric; more are lost and counted (missed) | same | same | same | same | same | same | plan, section 2.3; bench `review3` |
| Setup, func, SS 0.63 V 100 C, 5% OCV | >= 0 | +44.2 ps | +42.2 ps | +29.2 ps | +18.0 ps | +31.3 ps | +30.7 ps | +15.5 ps at 0.833 ns | sign-off `slack` |
| Hold, both modes, all corners | >= 0, flow margin 12 ps | +10.2 ps (FF) | +10.0 ps (FF) | +8.0 ps (FF) | +9.7 ps (FF) | +14.5 ps (FF) | +14.5 ps (FF) | +14.1 ps (FF) | sign-off `slack` |
| Port registers' clock skew, func, SS | sign-off 50 ps, plan 30 ps | 25.9 ps | 25.5 ps | 18.2 ps | 23.2 ps | 28.6 ps | 28.6 ps | 16.5 ps | sign-off `clocks`, own `check-port-skew` |
| Static IR drop per rail | <= 3% | VDD 0.77%, VSS 0.73% | VDD 0.77%, VSS 0.73% | VDD 0.68%, VSS 0.66% | VDD 0.95%, VSS 0.72% | VDD 0.95%, VSS 0.70% | VDD 0.95%, VSS 0.70% | VDD 1.38%, VSS 0.83% | sign-off `ir` |
| Power at the workload | 1.1 <= 60.0 mW, derivative <= 54.0 mW | 63.64 mW | 63.91 mW | 57.65 mW | 51.09 mW | 51.26 mW | 51.26 mW | 63.13 mW (<= 65.0) | sign-off `power`, `goals` |
| SLVT share | <= 35% of cells | 5.0% | 5.4% | 2.2% | 2.0% | 2.5% | 2.5% | 9.7% | own `vt-share` |
| Starting utilization, outline | 53%, 2:1 | 53.11%, 2.000 | same die and core | 53.11%, 2.000 | 53.05%, 2.000 | 53.27% with spares, 1.2.1's die | base's | 53.22% with spares, 1.3.1's die | own `check-floorplan` |
| Die area (outline goal) | <= 36,160 um2, derivative <= 33,900 um2 | 36,159 um2 | 36,159 um2 | 36,159 um2 | 33,452 um2 | 33,452 um2 | 33,452 um2 | 33,452 um2 | sign-off `goals` |
| Signal layers M1 to M7, power M8 and M9 | as stated | as stated | as stated | as stated | as stated | as stated | as stated | as stated | sign-off `routing` |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Full scan, clock gating | all flops on chains | 16 chains, 57 gates; all flops but the 4 of the reset synchronisers | same, 57 gates | same, 315 gates | same, 307 gates | same, 307 gates | same, 307 gates | same, 303 gates | own `scan-shift`, `scan-membership` |
| Coverage, lines and branches | 90% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Ports and pin order kept | as 1.0 / 1.1 / 1.2 | -- | as frozen | unchanged | unchanged | unchanged, pins too | unchanged | unchanged, pins too | sign-off `frozen` |
| Outline, pins, macros, cells unchanged | as start | -- | unchanged, cells but 142 | -- | -- | outline and pins as 1.2.1 | all, cell layers too | outline and pins as 1.3.1 | sign-off `frozen`, own `check-floorplan` |
| Spare cells, 25 um reach | about 1% of instances | -- | -- | -- | -- | 688 in 43 clusters, 22.5 um worst | 16 used | 688 in 43 clusters | own `t256-spare-check-floorplan` |
| Changed standard-cell instances | <= 3% | -- | 2.01% of 53,603 | -- | -- | -- | 0.031% (17 of 54,055), 0 cells moved | -- | own `t256-metal-check`, sign-off `goals` |
| Cells (synthesized) | about 48,000 | 53,603 (37,604) | 54,396 (38,085) | 55,011 (37,366) | 53,896 (35,651) | 54,055 (35,651) | 54,055 (35,637) | 53,419 (35,268) | sign-off `size` |

The frozen, ECO and revision layouts share a die of 134.46 x 268.92 um; the
derivative's, kept by the spare base and the metal ECO and speed grade, is
129.33 x 258.66 um.
The specification's about 48,000 cells was an estimate, and the design is
neither padded nor cut to meet it (block plan, section 1.2).

## Status

Closed:

- the interface specification, the plan and the design review (cases R1 to R10, C1 to C6, E1 to E12, L1 to L9, D1 to D14, M1 to M17), and the Murphi models;
- the RTL of every unit, frozen at commit e49ca40, and the self-checking testbench with its reference model, mutants and coverage;
- the constraints of both modes and the flow to GDS, with a power report at every stage (`make power-report`);
- releases 1.0 to 1.4 with their hand-off views (release notes, sections 1 to 6), and release 1.3's 688 spare cells, its `ID` by a metal-only change and the spare base's two margins (block plan, section 10);
- release 1.4, the 1.2 GHz speed grade, with every target of its locked limits met at sign-off (run r25; block plan, section 11), release 1.3's failing endpoints at 0.833 ns by rank (run r23), its hold buffers by class against the spare base's (runs r24 and r25), its spare flops on shared clock leaves (design review, M13), and hand-off views that rebuild byte for byte (run r22);
- E7 and E12 stated in the interface specification (sections 5.1, 7.2 and 7.3) and tested at every level by a directed bench with three refused mutants;
- `SIGNOFF PASS` at all seven levels of releases 1.0 to 1.4 with the own scripts passing, in one uninterrupted `make signoff` from a clean checkout of commit 2a9daa7 (run r26);
- the control and register-port outputs held low as soon as their reset asserts, at every level, by gates after their flops, which stay on the scan chains (design review, D13 and D14; block plan, sections 4.2 and 4.3), with two directed benches that fail on the releases' RTL and pass on every level (*Firewall testbench*, section 12), the locked bench's register-port monitor judging the same rule, an own check that refuses any flop but the reset synchronisers' off the chains (`make scan-membership`), and every level laid out again and signed off with `SIGNOFF PASS` and its own scripts passing (run r28);
- the edges of the queue, the register port, the log, the commits, leaving core reset and the latencies stated in the interface specification, each read off the RTL and seen in simulation, with the edge at which a violation enters the log queue and the first `clk_reg` edge that samples `reg_req` after a register reset (sections 7.4 and 9.2).

Open and listed:

- A second commit to a table waits for a gap in the traffic, which peer requests can hold off indefinitely (interface specification, section 8.2; design review, section 3).
- Requirement 1 asks that every denied request or writeback be answered with an error completion. The block answers up to one denial per cycle against a saturated fabric; above that rate completions are lost and counted in `CPL_LOST` (block plan, section 2.3; interface specification, section 6.3).
- Candidates 1.0.1 to 1.4.1 are signed off in the work area (run r28) but not released: neither the release bars nor an uninterrupted `make signoff` from a clean checkout was run for them (release notes, section 6.2).
- The plan's hold margin is missed at some levels of run r28, within the sign-off limit: the worst hold at FF is under the flow's 12 ps at the frozen design (+10.2 ps), candidate 1.0.1 (+10.0 ps), 1.1.1 (+8.0 ps) and 1.2.1 (+9.7 ps), each on a scan or tracker path (plan, section 9.6). Release 1.2 missed it as well (+9.0 ps).
- Releases 1.0 to 1.2 read one `ID`, so the die's software must know which of them it drives; release 1.3 reads its own (design review, D3 and M4).
- The spare flops of release 1.3 and of candidates 1.3.1 and 1.4.1 hang partly on small clock leaves of their own (design review, M13), because no shared leaf lies within 40 um of them (block plan, section 11.5); the flat timing of the derivative and of releases 1.3 and 1.4 in the die was not run.
- Release 1.4's hold from the ungated I1 rank into the I2 flops read 7 ps below the flow at sign-off (+13.1 ps against the plan's 12 ps; candidate 1.4.1's worst is +14.1 ps), and the directed benches run `clk_reg` at five core periods rather than 5.0 ns (design review, S8 and S9).
- The speed grade's locked power goal of 65.0 mW is 0.2 mW above its own derivation, 39.7 mW of macros and 1.2 times 20.9 mW (design review, S12); candidate 1.4.1 draws 63.13 mW.
- An event at the edge of a counter clear keeps its `IRQ_STATUS` bit but is cleared from the count (interface specification, section 7.3).
- The DRC check runs the kit's deck on a part of the die's windows per draw (76 of 378 in run r17, 68 of 338 for the metal ECO in run r19), and windows that no draw reached were not checked.
- Mutant survivors are argued unobservable (*Firewall testbench*, sections 6, 7.5, 8.3), among them the derivative's `cfw_snoop_tracker.sv:178` of run r28, a clock-gate enable whose change alters only power; the derivative's `cfw_home_table.sv:37` is caught only by the extra table commit bench (section 10), and at a release the locked bench alone stands (release notes, section 7.1).
- The locked size limit plans 96,000 cells, twice the specification's estimate.

`tb/pending`, the sign-off command's one list of open items, holds no row.

## Releases

Each release is named by its commit, and the release notes describe it.
Candidates 1.0.1 to 1.4.1, the same levels with the reset outputs mended,
are signed off in the work area and not released (release notes, section 6);
`runs/release_1.0.1_layouts.txt` to `runs/release_1.4.1_layouts.txt` hold
their layouts' content hashes. `t256/reset_outputs.patch`, the derivative's
earlier clear of its four control outputs, stays in the tree outside the
build and CI; it is part of the build of releases 1.2 to 1.4 and of every
commit up to 047241e.

| Release | Level | Commit | Run |
|---|---|---|---|
| 1.0 | ECO design `cfw_eco` (with the frozen design `cfw`) | 4ab8bd0 | [r09](runs/r09_release.rst) |
| 1.1 | low-power revision `cfw_lp` | 5bc507d | [r11](runs/r11_release_1_1.rst) |
| 1.2 | 256-tag derivative `cfw_t256` | 36b49f3 | [r17](runs/r17_four_levels.rst) |
| 1.3 | metal ECO `cfw_t256_metal` on the spare base `cfw_t256_spare` | a3a6027 | [r20](runs/r20_six_levels.rst) |
| 1.4 | speed grade `cfw_t256_fast` | 2a9daa7 | [r25](runs/r25_release_1_4.rst), [r26](runs/r26_seven_levels.rst) |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the bench,
mutants and coverage of each level, the flow through global placement of the
frozen design, the revision, the derivative, the spare base and the speed
grade with their floorplan checks, the placed netlist's equivalence with the
RTL, the early sign-off run of all seven levels (the ECO design and the metal ECO on their
synthesized netlists), the scan shift, scan membership and SLVT share
scripts, and the register-reset bench in four states with the reset benches'
mutants; each own check also runs on a bad input, which must fail. Steps run
in groups side by side (`CI_GROUPS` in the `Makefile`), logs in `build/ci/`.
In a clean clone of commit 0fc0491, with a bare environment and an empty
`HOME`, CI passed all 40 steps in 1110 s; the function steps give `SIGNOFF
PARTIAL`, as their checks are a part of the command's, with no open item.
The commits after it change only documents.

    make signoff         # the seven levels from the sources, signed off, with views
    make release         # the release bars on the released levels
    make handoff         # the hand-off views of every release
    make handoff-stable  # release 1.3's views built twice and compared byte for byte
    make model           # the Murphi models

`make signoff-LEVEL` (`cfw`, `eco`, `lp`, `t256`, `t256-spare`, `t256-metal`,
`t256-fast`) signs off one level, and `make power-report` gives a stage's power at the
workload. The release notes give the steps and memory of `make signoff`
(section 7).

The project needs the machine's `signoff` command, which is its sign-off. A
level is signed off only when that command reports `SIGNOFF PASS`. The
synthesis, the router, the simulator and the equivalence checker are named
in [tools/README.rst](tools/README.rst), with the tool-specific parts of the
flow. The ECO's netlist difference installs python-sat 1.9.dev24 and six
1.17.0 from PyPI, pinned in `eco/eco.mk`, into `build/python`, its only
package folder. `build/` holds every generated file.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface specification, plan, integration notes, design review, release notes |
| `rtl/` | RTL of the frozen design, one module per file (`files.f` gives the order) |
| `eco/`, `lp/`, `t256/`, `t256_spare/`, `t256_metal/`, `t256_fast/` | RTL and bench patches, make includes and own checks of the later levels |
| `sim/` | simulation models of the macros and of the kit cells that the RTL instantiates |
| `tb/`, `tests/` | testbench, reference model, case tables, directed benches and their mutants |
| `model/` | Murphi models of the snoop protocol and the tracker pipeline |
| `constraints/` | SDC of the functional and shift modes, and of the speed grade's functional mode |
| `flow/` | layout scripts, spare and port steps, ECO stages, power report and hand-off views |
| `checks/` | own scripts for scan shift, scan membership, SLVT share, port register skew and macro views |
| `tools/` | tool calls, synthesis script and tool notes |
| `signoff/` | sign-off configurations of the seven levels and the locked limits |
| `runs/` | run table, run records, sign-off figures and released layouts' hashes |
