.. ===========================================================================
.. r17_four_levels.rst : the four levels signed off in one make signoff
.. ===========================================================================

=========================================================
Run r17: the four levels signed off in one make signoff
=========================================================

1. Run
======

Run r17 built the four levels from a clean clone of commit f7dab5f, outside
the work area, by one ``make signoff`` with nothing else on the machine, in
the order of run r16. It differs from r16 by the derivative's second patch,
``t256/reset_outputs.patch``, which clears the derivative's four control
outputs as the core reset asserts (*Ambertide-CFW design review*, case
D13), and by the removal of the derivative's ``coverage`` row from
``tb/pending``. The whole ``make signoff`` ran to its end in 70.5 minutes,
exited 0, and every level gave ``SIGNOFF PASS``. The sign-off command was
version 1.6d.

2. Verdicts and memory
======================

The verdicts, the wall time of each sign-off run and the machine's peak
memory in use while it ran (``build/signoff/memory_*.txt``) are given below.
The first two peaks are those of the pair.

============  ===========================  ===========  ===========
Level         Verdict                      Wall time    Peak
============  ===========================  ===========  ===========
``cfw``       ``SIGNOFF PASS``, 28 checks  26.1 min     32.2 GB
``cfw_lp``    ``SIGNOFF PASS``, 29 checks  27.7 min     32.3 GB
``cfw_eco``   ``SIGNOFF PASS``, 29 checks  17.0 min     25.9 GB
``cfw_t256``  ``SIGNOFF PASS``, 29 checks  14.9 min     22.0 GB
============  ===========================  ===========  ===========

The whole run peaked at 32.3 GB of the machine's 47 GB (32.2 GB in
``memory_signoff.txt``, which samples less often). ``lock`` had nothing to
compare with outside the work area. Within the run, the own scripts of all
four levels passed with their bad inputs refused, the frozen, ECO and
revision DEF and GDS hashed to runs r09 and r11 and the changed DEF was
refused, and ``make handoff`` wrote the 14 views of each of the three
releases. The three levels of releases 1.0 and 1.1 give the figures of
runs r09 and r11.

3. The derivative
=================

The patch changes four flops of the derivative, so its synthesis and layout
differ from run r12's. Its figures are given below beside run r16, whose
layout was r12's.

==========================  ==================  ==================
Figure                      r16 (r12 layout)    r17
==========================  ==================  ==================
Verdict                     ``SIGNOFF OPEN``    ``SIGNOFF PASS``
Setup at SS, TT, FF         +23.6, +110.0,      +23.1, +115.4,
                            +154.2 ps           +163.4 ps
Hold at FF and SS           +11.3, +35.1 ps     +9.0, +34.2 ps
Port register skew, SS      37.3 ps             42.8 ps
IR drop, VDD and VSS        0.90%, 0.69%        0.92%, 0.70%
Power at the workload       50.75 mW            51.15 mW
Block cells' power          17.65 mW            18.05 mW
Synthesized cells           35,329              35,382
Placed cells                51,986              52,309
Coverage, lines, branches   open                883 of 885,
                                                326 of 327
Mutants, all and control    30/30, 19/20        30/30, 19/20
==========================  ==================  ==================

The worst setup path is ``fdi_rx_valid`` to ``i1_valid`` at SS. The worst
hold path is a scan path, ``g_slot[1].u_verdict.i3_decode[5]`` to the scan
input of ``g_slot[0].u_verdict.i3_slot[9]`` at FF (+9.0 ps after the 10 ps
uncertainty). The flow's hold margin of 12 ps was not kept there, so the
die's flat timing has less margin on that path than on the other levels.
The worst port register is ``i7_valid``, one of the four flops of the
patch, 42.8 ps from the mean arrival at SS against the sign-off limit of
50 ps. It misses the plan's own 30 ps by more than run r16's 37.3 ps did.
The reset removal check into the new clear pins passes with +98.7 ps at SS
(``u_core_reset_sync.release_n`` to ``rx_ready``).

4. Release bars
===============

The derivative's rows of ``runs/signoff.csv`` written by this run were
committed as 36b49f3, and the clone was brought to that commit, which
changes nothing else, so no stage was redone. The sign-off command then ran
with the release bars on the derivative alone, with ten tool sessions
(``signoff run signoff/cfw_t256.toml --release``, 16 minutes). At a release
the extra benches do not count, and the locked bench alone left two control
survivors, ``cfw_snoop_tracker.sv:220`` and ``cfw_home_table.sv:37``. Its
last lines read:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 841 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfw_t256: 30 passed; not applicable: lock, antenna, levels, faults

Commit 36b49f3 is release 1.2.

5. Not run
==========

The DRC check ran the kit's deck on 76 windows of each layout, as the
command draws them. The flat timing of the derivative in a die was not run.
