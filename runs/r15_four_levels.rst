.. ===========================================================================
.. r15_four_levels.rst : the four levels in one make signoff, again
.. ===========================================================================

=====================================================
Run r15: the four levels in one make signoff, again
=====================================================

1. Run
======

Run r15 built the four levels from a clean clone of commit 56a2c26, outside
the work area, by one ``make signoff`` with nothing else on the machine. It
repeats run r13 with two changes: the derivative's configuration doubles the
tool time-outs (``patience = 2``), and the table commit bench
(``tests/cfw_commit_reads_tb.sv``) is an extra bench of all four levels. The
layouts were built two at a time on cores of their own, and the sign-off runs
two at a time with five tool sessions each: the frozen design beside the
low-power revision, then the ECO design beside the derivative. The whole
``make signoff`` took 107.0 minutes and stopped after the second pair,
because the derivative's run failed.

Run r14, of commit ce80ca2, was the same ``make signoff`` before the table
commit bench. Its first pair passed (``cfw`` in 58.7 minutes and ``cfw_lp``
in 60.7 minutes, peak 31.2 GB), and the machine was restarted during the
second pair, which lost its build. It decided nothing else and has no row.

2. Verdicts and memory
======================

The verdicts, the wall time of each sign-off run and the machine's peak
memory in use while it ran (``build/signoff/memory_*.txt``) are given below.
The peaks are those of the pair, since the two runs share the machine.

============  ==============================  ===========  ===========
Level         Verdict                         Wall time    Peak (pair)
============  ==============================  ===========  ===========
``cfw``       ``SIGNOFF PASS``, 28 checks     50.4 min     35.7 GB
``cfw_lp``    ``SIGNOFF PASS``, 29 checks     51.7 min     35.6 GB
``cfw_eco``   ``SIGNOFF PASS``, 29 checks     43.2 min     31.1 GB
``cfw_t256``  ``SIGNOFF FAIL``: ``rtl``       43.1 min     31.2 GB
              failed, ``coverage`` open
============  ==============================  ===========  ===========

The whole run peaked at 35.7 GB of the machine's 47 GB. The three passing
levels give the figures of runs r09 and r11 (setup +42.6, +39.7 and
+20.4 ps at SS, hold +10.6, +11.3 and +11.3 ps at FF; 63.5, 63.8 and
57.9 mW), coverage 855 of 857, 868 of 870 and 879 of 881 lines, and 30 of
30 mutants with 19 of 20 in control logic. After the run, ``make
check-release-layouts check-release-layouts-bad`` in the clone found the
frozen, ECO and revision DEF and GDS equal to the hashes of runs r09 and r11
and refused the changed DEF.

The derivative's layout is that of run r12 and gives its figures: setup
+23.6 ps at SS, hold +11.3 ps at FF, 50.75 mW, die 33,452.5 um2, 35,329
synthesized cells. Its rows are those of ``runs/signoff.csv`` under
``cfw_t256``, written by this run.

3. The derivative's failures
============================

The ``rtl`` check failed as in run r13, beside the ECO design's run:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2569 s
           fail registers: 1763 of 11145 registers' next states differ from
           the RTL: u_tracker.i3_stale, u_tracker.i3_valid,
           g_slot[0].u_perm.read_data[0], ... and 1758 more
           note: 376 registers of the RTL have no partner: u_tracker.i2_tag[0], ...

Its folder shows the same path as in r13: the RTL read as written from
12:28, read again with optimisation at 13:02, and a last SAT step with a
conflict limit of 100 at 13:07, which cannot match the registers that
synthesis merged. Doubling the time-outs did not let the first path finish
beside another sign-off run; alone, in run r12, it proved 11,407 of 11,415
registers in 32 minutes. The next ``make signoff`` must therefore run the
derivative's sign-off alone (section 5).

The ``coverage`` item is the open one of ``tb/pending`` (the locked bench's
reset race of run r12). The mutant draw caught 30 of 30 over all modules and
18 of 20 in control logic, with no mutant proved equivalent; the survivors
are ``cfw_snoop_tracker.sv:220`` (as in 1.1) and ``cfw_snoop_tracker.sv:178``,
which the draw of the same mutants outside a pair proved equivalent (19 of
20, one equivalent). ``cfw_home_table.sv:37``, a survivor of r13, is caught
by the table commit bench.

4. Not run
==========

``make signoff`` stopped after the second pair, so the derivative's own
scripts, ``make check-release-layouts`` and the hand-off views did not run
within it (they ran after it, sections 2 and 5; the hand-off views of
releases 1.0 and 1.1 did not run). The own scripts of the three other levels passed inside it (scan
shift through all 16 chains with the broken chain refused, SLVT share, the
floorplan checks with their bad inputs, the four-state benches, and the ECO
design's frozen exceptions with the dropped name refused). The DRC check ran
the kit's deck on 76 windows of each layout, as the command draws them.

5. Next
=======

After the run, in the same clone and with CI running beside it, the
derivative's ``rtl`` check alone (``--only rtl``) passed on the same netlist
in 481 s: 7 of 7 items, with 8 of 37,342 compare points resting on 20,000
random cycles, as in run r12. In the same clone ``make t256-own-checks``
passed (scan shift through every chain with the broken chain refused, SLVT
share, the floorplan checks with their bad inputs and the short arrangement
refused, the four-state bench, and the snoop bank and table commit benches
with their mutants refused), and ``make handoff-t256`` wrote the
derivative's 14 views.

``make signoff`` now signs off the ECO design and then the derivative one
after the other, each with ten tool sessions, after the first pair. That
order has not yet run. The uninterrupted ``make signoff`` with SIGNOFF PASS
at every level, which release 1.2 waits for, also needs the derivative's
``coverage`` item, which stays open until the locked bench and the RTL no
longer race at the core reset.
