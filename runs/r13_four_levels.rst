.. ===========================================================================
.. r13_four_levels.rst : the four levels in one make signoff
.. ===========================================================================

=====================================================
Run r13: the four levels in one make signoff
=====================================================

1. Run
======

Run r13 built the four levels from a clean clone of commit 5c79ed0, outside
the work area, by one ``make signoff`` with nothing else on the machine. The
layouts were built two at a time on cores of their own, and the sign-off runs
two at a time with five tool sessions each: the frozen design beside the
low-power revision, then the ECO design beside the derivative. The run took
114.1 minutes and stopped after the second pair, because the derivative's
run failed, so the layout hash check and the hand-off views did not run.

2. Verdicts and memory
======================

The verdicts, the wall time of each sign-off run and the machine's peak
memory in use while it ran (``build/signoff/memory_*.txt``) are given below.
The peaks are those of the pair, since the two runs share the machine.

============  ==============================  ===========  ===========
Level         Verdict                         Wall time    Peak (pair)
============  ==============================  ===========  ===========
``cfw``       ``SIGNOFF PASS``, 28 checks     51.2 min     34.6 GB
``cfw_lp``    ``SIGNOFF PASS``, 29 checks     46.2 min     34.6 GB
``cfw_eco``   ``SIGNOFF PASS``, 29 checks     52.4 min     32.9 GB
``cfw_t256``  ``SIGNOFF FAIL``: ``rtl``        51.4 min     32.9 GB
              failed, ``coverage`` open
============  ==============================  ===========  ===========

The whole ``make signoff`` peaked at 34.6 GB of 47 GB, against the 36 GB
estimated from run r12, so the pairs of five sessions fit. The frozen, ECO
and revision layouts rebuilt to the hashes of runs r09 and r11, checked by
hand in the clone with ``flow/layout_hash.py``, and their figures are those
runs' (setup +42.6, +39.7 and +20.4 ps at SS, hold +10.6, +11.3 and
+11.3 ps at FF). The derivative's layout is byte for byte that of run r12
(the same DEF, synthesized netlist and final netlist), with its figures.

3. The derivative's rtl check
=============================

In run r12 the derivative's ``rtl`` check, run alone, proved 11,407 of 11,415
registers and rested 8 compare points on random cycles (32 minutes). In run
r13, beside the ECO design's run, the same netlist gave:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3070 s
           fail registers: 1764 of 11145 registers' next states differ from
           the RTL: u_tracker.i3_stale, u_tracker.i3_valid,
           g_slot[0].u_perm.read_data[0], ... and 1759 more
           note: 376 registers of the RTL have no partner: u_tracker.i2_tag[0], ...

The check's logs show that it took another path than in r12: it read the RTL
a second time with optimisation and ran its SAT step with a conflict limit
of 100 instead of 3,000, so it ran short of its time and could not match the
registers that synthesis merged in the power mode. The cause is the check's
time-out under the pair's load, not the netlist. The derivative's
configuration now doubles the tool time-outs (``patience = 2``), and run r14
repeats ``make signoff`` from a clean checkout with it.

The ``coverage`` item is the open one of ``tb/pending`` (run r12, the
locked bench's reset race). The mutant draw on the derivative caught 30 of
30 over all modules and 17 of 20 in control logic; its survivors are
``cfw_snoop_tracker.sv:220`` (as in 1.1), ``cfw_snoop_tracker.sv:178``,
which an earlier draw alone had proved equivalent, and
``cfw_home_table.sv:37`` in slot 2, which no run at 256 tags catches.

4. Not run
==========

The own scripts passed on the frozen design, the revision and the ECO
design (scan shift through all 16 chains with the broken chain refused, SLVT
share, the floorplan checks with their bad inputs, the four-state benches,
and the ECO design's frozen exceptions). The derivative's own scripts, the
check of the released layouts' hashes by ``make`` and the hand-off views did
not run, because ``make signoff`` stopped on the derivative's failure. The
DRC check ran the kit's deck on 76 windows of each layout, as the command
draws them.
