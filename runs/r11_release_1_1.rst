.. ===========================================================================
.. r11_release_1_1.rst : the three levels from a clean checkout
.. ===========================================================================

=====================================================
Run r11: the three levels from a clean checkout
=====================================================

1. Run
======

Run r11 built the frozen design, the ECO design and the low-power revision
from a clean clone of commit be18399, outside the work area and with nothing
beside it, by one ``make signoff`` (58 minutes wall to its stop), and signed
them off with the whole sign-off command. The revision's layout came out byte
for byte that of run r10's ``lp2`` (the same DEF hash), and its sign-off run
gave ``SIGNOFF PASS cfw_lp``. The frozen design's run, beside it, lost one
item: a tile of the ``routing`` check was killed by the machine's memory
limit (``openroad exited with -9``), because a CI run had been started on the
same machine and three tool runs of many sessions each shared its 48 GB. That
failure stopped ``make signoff`` after its first step.

The Makefile then gave every sign-off run seven tool sessions at a time
(commit 86dc091), and the checkout was brought to commit 5bc507d, which
changes only the Makefile's sign-off calls and records the revision's
figures. No layout stage was redone. In that checkout, ``make signoff-cfw``
and then ``make signoff-eco`` ran the remaining sign-off runs with their own
scripts, beside the revision's run with the release bars, and then the other
steps of ``make signoff``: the check of release 1.0's final DEF and GDS
against run r09's content hashes, and the hand-off views of both releases.

2. Results
==========

The verdicts and main figures of the three levels are given below.

==========================  ==============  ==============  ==============
Figure                      Frozen          ECO (1.0)       Revision (1.1)
==========================  ==============  ==============  ==============
Verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                 +42.6 ps        +39.7 ps        +20.4 ps
Hold at FF                  +10.6 ps        +11.3 ps        +11.3 ps
Port register skew, SS      21.7 ps         20.8 ps         24.7 ps
IR drop, VDD and VSS        0.78%, 0.72%    0.78%, 0.72%    0.68%, 0.67%
Power at the workload       63.5 mW         63.8 mW         57.9 mW
Final cells                 53,876          54,689          55,290
==========================  ==============  ==============  ==============

The frozen and ECO layouts' DEF and GDS hash to the values of run r09
(``runs/release_1.0_layouts.txt``, ``make check-1.0-layouts``), so their
figures are r09's. The revision's setup path is ``fdi_rx_data[285]`` to
``i1_data[285]`` at SS. The port register skew is the sign-off
``clocks`` figure of the functional mode at SS (limit 50 ps; the plan's own
target is 30 ps); in the shift mode the revision's reaches 29.8 ps, against
a limit of 500 ps. The own scripts passed on the revision: scan
shift through all 16 chains (733 to 738 flops, and 135 on ``clk_reg``),
SLVT at 5.8% of 55,290 cells, the floorplan check and the four-state bench
of every run, each with its bad input refused.

3. Release bars
===============

In the checkout brought to commit 5bc507d, the sign-off command ran with the
release bars on the revision (``signoff run signoff/cfw_lp.toml --release``)
beside the frozen design's run, and gave ``SIGNOFF PASS cfw_lp`` with 30
checks passed, ``record`` among them (19 figures within their bounds of
``runs/signoff.csv``), and no open item. The frozen design's run gave
``SIGNOFF PASS cfw`` (28 checks) and the ECO design's ``SIGNOFF PASS
cfw_eco`` (29 checks, ``changed_instances_pct`` 2.0287), both with r09's
figures, and their own scripts passed, the check of the frozen exceptions
included ("the 140 names under [frozen] except are the 139 removals of the
netlist difference and the 1 of the ECO stage"). ``make check-1.0-layouts``
found all four hashes of run r09, and its bad copy was refused.
``make handoff`` wrote the 14 views of each release, and the models of
release 1.1 agree with its flat timing within 0.4 ps. The last lines of the
revision's release run read:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 332 s
   PASS  frozen       2 of 2 items passed, 387 s
   PASS  power        4 of 4 items passed, 1441 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfw_lp: 30 passed; not applicable: lock, antenna, levels, faults

4. Power of the revision
========================

The revision's sign-off power table gives its block cells 18.81 mW, against
24.64 mW for release 1.0 (run r09), by the classes below
(``flow/power_breakdown.py``); the macros' 39.1 mW are unchanged.

=====================  ==========  ==========  ==========
Class                  1.0 (r09)   1.1 (r11)   Change
=====================  ==========  ==========  ==========
Flops                  11.51 mW    7.74 mW     -3.78 mW
Clock buffers          5.85 mW     5.19 mW     -0.66 mW
Synthesized logic      2.94 mW     2.37 mW     -0.56 mW
Repair buffers         2.47 mW     1.42 mW     -1.06 mW
Port buffers           1.12 mW     1.22 mW     +0.10 mW
Hold buffers           0.70 mW     0.71 mW     +0.01 mW
Clock gates            0.06 mW     0.16 mW     +0.11 mW
Macro pins and ties    0.12 mW     0.12 mW     0.00 mW
Block cells            24.64 mW    18.81 mW    -5.83 mW
=====================  ==========  ==========  ==========

5. Not run
==========

The DRC check ran the kit's deck on 76 of the 378 windows of each layout, as
the command draws them; no further draws were made. The revision's extra
bench counted for its coverage and mutants in the full run and not at the
release, as the command does. CI was run separately on the final commit.
