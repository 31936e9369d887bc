.. ===========================================================================
.. r12_derivative.rst : first layouts of the 256-tag derivative
.. ===========================================================================

=====================================================
Run r12: first layouts of the 256-tag derivative
=====================================================

1. Run
======

The derivative (level ``cfw_t256``) is the low-power revision's RTL with
``TRACKER_TAGS`` at 256 (``t256/rtl.patch``), synthesized in the power mode
from its own workload dump and laid out from scratch by the frozen flow in
``build/t256/flow``, in the work area, with 7 threads on 7 cores. Two
layouts were built and the second was signed off by the whole sign-off
command (``signoff/cfw_t256.toml``), with the machine's memory in use
sampled every second (``flow/memory_peak.py``).

==========  ===========  ==================================================
Layout      Commit       Change
==========  ===========  ==================================================
``t256a``   fa029d3      the derivative's RTL, synthesis and outline
``t256b``   41728f8      stacked macros at least 0.24 um apart
==========  ===========  ==================================================

2. Synthesis and outline
========================

Synthesis gave 35,329 cells of 5,597.2 um2 with 11,015 flops and 307 clock
gates. With the 17 macros' 11,376.3 um2 at 53%, the core rounds to
126.63 x 253.26 um (469 rows of 0.27 um across), 52.93% at the start, and
the die to 129.33 x 258.66 um, 33,452.5 um2 against the goal of 33,900 um2.
The core holds the alternating table columns of the released levels, so
the west port and decoder bands keep 57.35 um (at least 53.2 um), and the
floorplan check passed at both layouts.

3. Abutting table macros
========================

In ``t256a`` the alternating table columns had 0.18 um of spare height, and
``column_gap`` then stacked the four table macros of each column with no
gap. The layout placed with +31.3 ps and no overflow, and global routing was
clean, but detailed routing stopped with six markers that two more passes
did not clear:

.. code-block:: text

   violation type: Metal Spacing
           bbox = (61.5600, 86.7360) - (61.5840, 86.7840) on Layer M4
   violation type: Metal Spacing
           bbox = (81.1620, 45.9360) - (81.1860, 45.9840) on Layer M4
   route: 6 markers after detailed route

Each marker lies at the pin-side corner of one of the six joints between
stacked macros, where the M4 obstructions of the two macros meet beside the
pins next to the joint. The fix keeps stacked macros at least
``macro_gap_min`` (0.24 um, five M4 tracks) apart. A column too tight for a
row between its macros now gets that gap, with one more gap of room for the
pin grid, and a core that cannot give it is widened by whole rows. The
released levels keep their gaps of 3.24 um, and their final DEF and GDS
rebuilt to the hashes of runs r09 and r11 after the change. The floorplan
check refuses a smaller gap, and it refused ``t256a``'s placed DEF with six
faults.

4. Results of ``t256b``
=======================

``t256b`` routed with no marker and no antenna fault, and the repair stage
changed 18 nets. The sign-off run, with seven tool sessions, took 34.9
minutes and passed every check but ``coverage``.

==========================  ==================  ==================
Figure                      Release 1.1 (r11)   Derivative (r12)
==========================  ==================  ==================
Setup at SS, TT, FF         +20.4, +112.7,      +23.6, +110.0,
                            +158.3 ps           +154.2 ps
Hold at FF and SS           +11.3, +33.7 ps     +11.3, +35.1 ps
Port register skew, SS      24.7 ps             37.3 ps
IR drop, VDD and VSS        0.68%, 0.67%        0.90%, 0.69%
Power at the workload       57.9 mW             50.75 mW
Block cells' power          18.81 mW            17.65 mW
Die area                    36,159 um2          33,452 um2
Final cells                 55,290              51,986
DRC, LVS, router            0, pass, 0          0, pass, 0
==========================  ==================  ==================

The setup path is ``fdi_rx_data[382]`` to ``i1_data[382]``. The port
register skew is under the sign-off limit of 50 ps but over the plan's own
30 ps: one register, ``u_outbound.beat_phase[0]``, is clocked 37.3 ps after
the mean of the port registers (*Ambertide-CFW block plan*, section 9.6).
The ``frozen`` check found the ports and the pin order of all four edges
equal to release 1.1's final layout. The own scripts passed: scan shift
through all 16 chains (724 to 730 flops, and 135 on ``clk_reg``), SLVT at
2.2% of 51,986 cells, the floorplan check and its turned-macro and
short-arrangement inputs refused, and the four-state bench of every run.

The ``coverage`` check failed on one run of the locked bench. In the
coverage build, run ``test=reset_core`` stops at cycle 2214 with
"fdi_rx_ready high during core reset". The run asserts ``rst_core_n`` at
0.05 + 0.9 x k / 100 ns after a falling ``clk_core`` edge, and at 256 tags
its draw is k = 50, which puts the assertion exactly on the next rising
edge (2213.5 ns, seen with a print added to a scratch copy of the bench).
Whether the ready flop has already taken that edge then depends on the
simulator's order of two events in one time step. The bench build, the gate
simulations and the mutant runs order them the other way and pass. The RTL
is that of release 1.1 with one parameter changed, and the locked bench
cannot be changed, so the item is listed as open in ``tb/pending``.

5. Memory
=========

The sign-off run peaked at 23.4 GB of machine memory in use, from 1.4 GB at
its start, while CI's early checks ran on the same machine for part of its
time. The run's own process held about 8 GB, and each of its seven tool
sessions up to about 2 GB. ``make signoff`` therefore runs the sign-off runs
in pairs with five sessions each, an estimated 36 GB of the 47 GB.

6. Not run
==========

The flow's own power report was not run on the derivative. The DRC check ran
the kit's deck on 76 of the die's windows, as the command draws them.
