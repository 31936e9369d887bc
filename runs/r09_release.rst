.. ===========================================================================
.. r09_release.rst : both levels from a clean checkout, full sign-off
.. ===========================================================================

=========================================================
Run r09: frozen and ECO design, full sign-off of both
=========================================================

1. Run
======

A clean checkout of commit a73fc11 was built and judged by one
``make signoff`` (8 threads on 8 cores, 84 minutes in all). It built the
frozen design to GDS, whose final DEF and netlist came out byte for byte
those of run r07, applied the erratum's patch and the ECO stage of run r08 to
it, ran the whole sign-off command with ``--record`` on both levels
(``signoff/cfw.toml`` and ``signoff/cfw_eco.toml``), the project's own scripts
on both final layouts, and ``make handoff`` on the ECO layout. The locked
limits now hold the outline goal (die area at most 36,160 um2), which both
levels meet.

Both runs gave ``SIGNOFF PASS``: the frozen design with 28 checks passed and
six not applicable, the ECO design with 29 passed and five not applicable.
``lock`` has nothing to compare with in a clean checkout outside the work
area; ``signoff lock`` in the work area gave ``LOCK PASS``. The frozen
configuration freezes nothing, so its ``frozen`` check is not applicable. The
own scripts all passed, each also failing on its bad input as it must.

2. Results
==========

The main figures of both levels are given below, from
``build/signoff/cfw/report.json`` and ``build/signoff/cfw_eco/report.json``.

==============================  =========================  =========================
Figure                          Frozen design              ECO design
==============================  =========================  =========================
Synthesized cells               37,690                     37,924 (patched RTL)
Final cells (no taps, fill)     53,876, 8,070.2 um2        54,689, 8,177.8 um2
Die, core                       36,159 um2, 34,721 um2     same
Setup slack, func               +42.6 ps SS, +138.7 TT,    +39.7 ps SS, +137.0 TT,
                                +187.3 FF                  +188.1 FF
Hold slack, func and shift      +30.5 ps SS, +19.5 TT,     +31.5 ps SS, +20.1 TT,
                                +10.6 FF                   +11.3 FF
Setup slack, shift, SS          +731.6 ps                  +634.0 ps
Power, workload run             63.5 mW (macros 39.1,      63.8 mW (macros 39.1,
                                clock 5.8)                 clock 5.9)
Static drop                     VDD 0.78%, VSS 0.72%       VDD 0.78%, VSS 0.72%
Signal wire, vias               784,906 um, 642,586        799,890 um, 657,476
DRC, LVS                        0, pass                    0, pass
Clock skew, port skew (SS)      33.0 ps, 21.7 ps           32.2 ps, 20.8 ps
Clock slew at TT                33.1 ps                    33.1 ps
SLVT share (own script)         2.2%                       2.4%
Lines, branches covered         99.8%, 99.7%               99.8%, 99.7%
Mutants, all and control        100%, 95%                  100%, 95%
Changed instances               --                         953 added, 140 removed,
                                                           0 resized, 0 moved:
                                                           2.03% of 53,876
Nets rerouted                   --                         1,993
==============================  =========================  =========================

The worst setup path at SS is the same at both levels, ``fdi_rx_data[340]``
to its port flop, and the worst hold path at FF is the same scan path,
``g_slot[1].u_verdict.i4_slot[116]`` to ``i3_slot[97]``. The worst shift
setup path of the ECO design runs from the new ``u_regs.late_rdata[10]`` to
the register bridge, 634.0 ps inside its 10 ns shift period. The lines below
are from the ECO run.

::

    PASS  frozen       6 of 6 items passed, 481 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  clocks       16 of 16 items passed
    figures: ... setup_slack_ns=0.039732 hold_slack_ns=0.01128 ... changed_instances_pct=2.0287
    SIGNOFF PASS cfw_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The ``frozen`` check of the ECO run found no change to ports, pins, pin order
or outline, and none in the placement of any cell but the 140 replaced gates
and buffers, which its ``except`` names. The own floorplan script, run against
the frozen layout, found all 21 macros and 2,178 pins unchanged. The scan shift
script shifted 256 bits through every one of the 16 chains, whose lengths are
now 754 to 787 flops on ``clk_core`` with the 84 added registers and 135 on
``clk_reg``.

3. Hand-off views
=================

``make handoff`` wrote the 14 views of the ECO layout to ``build/handoff``.
The table below compares, for the boundary paths that ``flow/compare_model.py``
picks at each corner, the figure of the Liberty timing model with the
layout's flat timing of the same path (ports at 20 ps and 5 fF, output
figures without the block's derate, as in the model).

======  ======  ===================  =========  =========  =======
Corner  Check   Port                 Flat ps    Model ps   Diff
======  ======  ===================  =========  =========  =======
SS      setup   fdi_rx_data[298]     -96.9      -97.0      -0.1
SS      hold    fdi_rx_data[298]     215.5      215.5      0.0
SS      setup   fab_rx_data[464]     29.5       29.3       -0.2
SS      hold    fab_rx_data[464]     111.8      111.8      0.0
SS      late    fab_tx_data[185]     712.3      712.4      +0.1
SS      early   fab_tx_data[185]     674.7      674.3      -0.4
SS      late    fdi_tx_data[27]      579.9      580.2      +0.3
SS      early   fdi_tx_data[27]      552.1      551.8      -0.3
FF      setup   fdi_rx_data[64]      -94.7      -94.8      -0.1
FF      hold    fdi_rx_data[64]      152.5      152.5      0.0
FF      setup   fab_rx_data[464]     -46.9      -47.1      -0.2
FF      hold    fab_rx_data[464]     111.9      111.9      0.0
FF      late    fab_tx_data[294]     387.4      387.7      +0.3
FF      early   fab_tx_data[294]     366.8      366.6      -0.2
FF      late    fdi_tx_data[443]     338.9      339.2      +0.3
FF      early   fdi_tx_data[443]     323.4      323.3      -0.1
======  ======  ===================  =========  =========  =======

A setup or hold figure is the time that the port's data must arrive before or
stay after the clock at its port, and a late or early figure is the output's
delay from the clock port. The models follow the layout within 0.4 ps on these
paths.

4. Release bars
===============

The clean checkout was brought to commit 4ab8bd0, which adds this record,
``runs/signoff.csv`` and documents and changes nothing that the builds read,
and the sign-off command ran with ``--release`` on both levels, side by side
with 7 cores each. Both passed, with every figure within the record's 2% of
``runs/signoff.csv``.

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cfw_eco: 30 passed; not applicable: lock, antenna, levels, faults
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS cfw: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ECO run took 42 minutes and the frozen one 47. Release 1.0 is commit
4ab8bd0, named by that commit in the table of releases of ``README.md``; the
repository holds no tag for it.

5. Not checked
==============

* The DRC check ran the kit's deck on 76 of the die's 378 windows at each
  level, as the command draws them; no further draws were run on these
  layouts.
* The clock-tree arcs and the shift mode of the timing models were not
  compared with the layout.
* The frozen design's figures equal run r07's, as its layout does; they are
  recorded again under ``cfw`` with the bench's new commit-wait figures.
