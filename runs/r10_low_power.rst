.. ===========================================================================
.. r10_low_power.rst : first layouts of the low-power revision
.. ===========================================================================

=====================================================
Run r10: first layouts of the low-power revision
=====================================================

1. Run
======

The low-power revision (release 1.1) is the ECO design's RTL with the power
patch ``lp/rtl.patch`` (measures P1 and P2 of the *Ambertide-CFW block plan*,
section 7.4), synthesized in the power mode of ``tools/synth.tcl`` from a
dump of the workload run (P3, P4), and laid out from scratch with the frozen
flow in ``build/lp/flow``. Two layouts were built in the work area, each in
under five minutes with 8 threads on 8 cores, and each was signed off by the
whole sign-off command (``signoff/cfw_lp.toml``).

==========  ===========  ==================================================
Layout      Commit       Change
==========  ===========  ==================================================
``lp1``     1f69b5a      the revision's RTL, synthesis and outline
``lp2``     36761f4      a port buffer by name on each valid port
==========  ===========  ==================================================

2. Synthesis and outline
========================

Synthesis in the power mode gave 37,467 cells of 5,904.0 um2 with 11,151
flops and 315 clock gates (57 of the RTL of 1.0, 53 of the patch and 205 that
synthesis chose by activity for 810 enable flops). It merged 388 flops that
equal others or that nothing reads: copies of the I4 slot in the verdict's log
row and completion entry, 128 unread bits of the home tables' read words and
a few constant bits. With every register kept by name, the same RTL gave
6,068.3 um2, which at 53% would have needed a core of 132.30 x 264.60 um and
a die of 36,450 um2, over the outline goal of 36,160 um2. The merged
netlist's 5,904.0 um2 rounds to the core of 1.0, 131.76 x 263.52 um, so the
die, the pins and the bumps of the revision are those of release 1.0.

3. Layouts
==========

Layout ``lp1`` failed one item of the sign-off command: the ``electrical``
check's ``port_buffers`` found ``fdi_rx_valid`` and ``fab_rx_valid`` meeting
logic with no buffer. The port buffering step had passed over them, because
their loads now include the port ranks' clock gates, which must not change
(``RSZ-0085``). Layout ``lp2`` gives each such port a buffer by name in the
placement script. The flow's figures of both are given below, with those of
release 1.0's frozen design, whose flow reports were built, for comparison
(the flow's timing, SS for setup).

===========================  ===========  ===========  ===========
Figure                       1.0 frozen   ``lp1``      ``lp2``
===========================  ===========  ===========  ===========
Setup, worst                 +43.7 ps     +15.9 ps     +17.6 ps
Hold at FF                   +12.5 ps     +12.0 ps     +12.1 ps
West input slack             +43.7 ps     +15.9 ps     +17.6 ps
Port register offset, SS     25.1 ps      29.0 ps      27.2 ps
Clock skew, SS               36.8 ps      52.6 ps      52.7 ps
Final cells                  53,876       55,118       55,290
Block cells' power (flow)    24.87 mW     18.82 mW     18.85 mW
===========================  ===========  ===========  ===========

The west input paths lost about 26 ps because the port registers now sit
behind gates whose branches arrive earlier than before, and the worst west
path carries three hold buffers. The ``fdi_rx_valid`` enable reaches the I1
gates with 30.3 ps at SS (plan, section 5.2).

The flow's power report (``make power-report``) read 18.29 mW at the clock
tree, 19.06 mW at global route and 18.85 mW on the final layout of ``lp2``,
against 24.31, 25.10 and 24.87 mW for the frozen design's stages, so the
saving was seen at the clock tree stage already.

4. Sign-off
===========

The sign-off command's per-instance power table of ``lp1`` gives the block's
cells 18.78 mW, against 24.64 mW for release 1.0 (run r09), by the classes
below (``flow/power_breakdown.py``).

=====================  ==========  ==========  ==========
Class                  1.0 (r09)   ``lp1``     Change
=====================  ==========  ==========  ==========
Flops                  11.51 mW    7.75 mW     -3.76 mW
Clock buffers          5.85 mW     5.20 mW     -0.65 mW
Synthesized logic      2.94 mW     2.36 mW     -0.57 mW
Repair buffers         2.47 mW     1.41 mW     -1.07 mW
Port buffers           1.12 mW     1.20 mW     +0.08 mW
Hold buffers           0.70 mW     0.70 mW     0.00 mW
Clock gates            0.06 mW     0.16 mW     +0.11 mW
Macro pins and ties    0.12 mW     0.12 mW     0.00 mW
Block cells            24.64 mW    18.78 mW    -5.86 mW
=====================  ==========  ==========  ==========

Layout ``lp1`` passed every other check: setup +22.9 ps at SS, hold
+10.1 ps at FF, power 57.9 mW against the goal of 60.0 mW, the revision's
outline goal, ``frozen`` (ports and pin order of the ECO layout), ``equiv``
and ``rtl``, mutants (30 of 30 and 19 of 20), coverage, DRC, LVS and IR. Its
``record`` item had no row yet. The sign-off run of ``lp2`` passed every
check that it reached, ``electrical`` included, and was then stopped by the
machine's memory limit while three other runs shared it. Run r11 rebuilt
``lp2`` byte for byte from a clean checkout and signed it off.

5. Not run
==========

The flow's power report was not run at placement or on ``lp1``'s earlier
stages. ``lp2``'s sign-off run did not reach its mutant, gate-level, DRC and
RTL checks, which run r11 ran on the same layout.
