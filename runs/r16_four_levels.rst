.. ===========================================================================
.. r16_four_levels.rst : the four levels in one make signoff, in order
.. ===========================================================================

=========================================================
Run r16: the four levels in one make signoff, in order
=========================================================

1. Run
======

Run r16 built the four levels from a clean clone of commit 30a3ea3, outside
the work area, by one ``make signoff`` with nothing else on the machine. It
is the first run of the order of commit ab61024: the layouts two at a time
on cores of their own, then the frozen design beside the low-power revision
with five tool sessions each, then the ECO design alone and the derivative
alone with ten sessions each, then the check of the released layouts and the
hand-off views of every release. The whole ``make signoff`` ran to its end
in 76.3 minutes and exited 0.

2. Verdicts and memory
======================

The verdicts, the wall time of each sign-off run and the machine's peak
memory in use while it ran (``build/signoff/memory_*.txt``) are given below.
The first two peaks are those of the pair.

============  ==================================  ===========  ===========
Level         Verdict                             Wall time    Peak
============  ==================================  ===========  ===========
``cfw``       ``SIGNOFF PASS``, 28 checks         27.2 min     34.8 GB
``cfw_lp``    ``SIGNOFF PASS``, 29 checks         28.5 min     34.8 GB
``cfw_eco``   ``SIGNOFF PASS``, 29 checks         18.9 min     26.0 GB
``cfw_t256``  ``SIGNOFF OPEN``, 28 checks,        16.7 min     23.2 GB
              ``coverage`` open
============  ==================================  ===========  ===========

The whole run peaked at 34.8 GB of the machine's 47 GB. The three passing
levels give the figures of runs r09 and r11 (setup +42.6, +39.7 and
+20.4 ps at SS, hold +10.6, +11.3 and +11.3 ps at FF; 63.5, 63.8 and
57.9 mW). The derivative's layout is again that of run r12 (setup +23.6 ps
at SS, hold +11.3 ps at FF, 50.75 mW). Its ``rtl`` check, alone, passed in
921 s with 8 of 37,342 compare points resting on 20,000 random cycles, as
in runs r12 and r15. Its mutant draw caught 30 of 30 and 19 of 20 in control
logic (survivor ``cfw_snoop_tracker.sv:220``, as in 1.1). Within the run,
the own scripts of all four levels passed with their bad inputs refused, the
frozen, ECO and revision DEF and GDS hashed to runs r09 and r11 and the
changed DEF was refused, and ``make handoff`` wrote the 14 views of each of
the three releases.

3. The derivative's open item
=============================

The only item not met was the derivative's ``coverage``, the row of
``tb/pending`` since run r12:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 189 s
   SIGNOFF OPEN cfw_t256 (not signed off): 28 passed; open: coverage;
   not applicable: lock, antenna, levels, faults, record

4. Cause and fix
================

The locked bench's run ``reset_core`` asserts ``rst_core_n`` at the same
instant as a ``clk_core`` rising edge (2213.5 ns at 256 tags). The reset
synchroniser clears its output at once, but the block's four control outputs
come from flops with a synchronous clear, so in the coverage build, which
takes the reset first, they are still high after that edge. Section 9.1 of
the *Ambertide-CFW interface specification* has them low after the first
edge after the assertion.

Two trials in a scratch copy of this clone's derivative sources, each with
``signoff run signoff/cfw_t256.toml --only coverage``, found the cause:

======================================================  =====================================
RTL of the trial                                        Coverage build of ``reset_core``
======================================================  =====================================
as run r16                                              ``fdi_rx_ready high during core reset``
``fdi_rx_ready`` cleared asynchronously                 ``fab_tx_valid high during core reset``
all four control outputs cleared asynchronously         passes; nothing fails under the row
======================================================  =====================================

The fix is the derivative's second patch, ``t256/reset_outputs.patch``
(commit a0f4202, *Ambertide-CFW design review*, case D13). Releases 1.0 and
1.1 keep the synchronous clear, so that their layouts rebuild byte for byte,
and the interface specification states their one uncertain cycle. Run r17
signs off the four levels with the patch.

5. Not run
==========

The release bars were not run on this commit, because the derivative's
item was open. The DRC check ran the kit's deck on 76 windows of each
layout, as the command draws them.
