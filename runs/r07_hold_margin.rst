.. ===========================================================================
.. r07_hold_margin.rst : the frozen RTL with the larger hold margin, sign-off
.. ===========================================================================

======================================================
Run r07: larger hold margin in the flow, full sign-off
======================================================

1. Run
======

Run r06 signed off the frozen RTL with a hold slack of +4.7 ps at FF, on a
scan path inside the block. A die-level timing run that reads the block flat
can read the block's internal hold a few picoseconds worse than the block
alone, so this margin was thin for the hand-off. The flow's figure at FF was
+7.6 ps, about 3 ps above sign-off's: the repair after the tree worked to a
margin of 8 ps and the repair after routing to 3 ps.

Commit 5be8d37 raised the hold margin of the repair after the tree to 14 ps
and that after routing to 12 ps (``flow/settings.tcl``), and changed nothing
else. A trial build showed the flow's fast hold at +12.5 ps for 293 more hold
buffers (3,797 against 3,504 after the tree) and setup at +43.7 ps, against
+51.0 ps. A clean checkout of commit 5be8d37 was then built by
``make signoff`` (8 threads on 8 cores), which ran the whole sign-off command
with ``--record`` and the project's own scripts: ``SIGNOFF PASS``, 28 checks
passed and six not applicable, as in run r06 (``lock`` has nothing to compare
with in a clean checkout outside the work area; ``signoff lock`` in the work
area gave ``LOCK PASS``). The RTL is the frozen RTL of commit e49ca40, and the
stages up to the tree's repair are those of run r06.

2. Results
==========

==============================  =========================  ====================
Figure                          r07                        r06
==============================  =========================  ====================
Synthesized cells               37,690, 11,455 registers   same
Final cells (no taps, fill)     53,876, 8,070.2 um2        53,581, 8,044.9 um2
Core                            131.76 x 263.52 um,        same, 60.0%
                                34,721 um2, 60.1% used
Placed setup, func, SS          +8.9 ps, TNS 0             same
Setup slack, func               +42.6 ps SS, +138.7 TT,    +51.0 SS, +138.2 TT,
                                +187.3 FF                  +186.0 FF
Hold slack, func and shift      +30.5 ps SS, +19.5 TT,     +25.8 SS, +13.3 TT,
                                +10.6 FF                   +4.7 FF
Setup slack, shift              +731.6 ps at SS            +732.9 ps
Power, workload run             63.5 mW (macros 39.1,      63.5 mW
                                clock 5.8, leakage 0.03)
Static drop                     VDD 0.78% (5.5 mV),        0.78%, 0.74%
                                VSS 0.72% (5.1 mV)
Signal wire                     784,906 um, 642,586 vias   783,315 um
Router markers, DRC             0, 0 (76 of 378 windows,   0, 0
                                section 4)
Clock skew, port skew           33.0 ps, 21.7 ps           31.0 ps, 20.0 ps
(sign-off ``clocks``)
SLVT share                      2.2% of 53,876 cells       3.9%
Lines, branches covered         99.8%, 99.7%               same
==============================  =========================  ====================

The worst setup path at SS runs from ``fdi_rx_data[340]`` to its I1 port
register (+42.6 ps). The worst hold path at FF is a scan path between two
verdict registers (+10.6 ps); at SS it is a scan path into the outbound unit
(+30.5 ps).

The flow's clock report of the final layout (``make route-report``, own
script ``flow/clock_report.tcl``):

.. code-block:: text

   clock     corner   sinks    min_ps   mean_ps    max_ps   skew_ps port_off_ps over30  gated_ps   free_ps macro_off
   clk_core  slow     11318     342.8     354.5     379.6      36.8      25.1      0     354.1     355.4      26.3
   clk_core  fast     11318     202.4     215.1     231.3      29.0      16.2      0     214.5     216.7      16.5
   clk_reg   slow       137      77.3      78.6      79.5       2.2       0.0      0       0.0      78.6       0.0
   clk_reg   fast       137      46.2      47.9      49.0       2.8       0.0      0       0.0      47.9       0.0

   clock pin slew, worst at the loaded corners: 48.3 ps

Every port flop lies within 25.1 ps of its clock's mean arrival, against the
30 ps window (22.4 ps in run r06). The tree itself is that of run r06.

The static drop at the workload's power, from the bump feed points:

.. code-block:: text

   VDD   Worstcase IR drop: 5.46e-03 V   Percentage drop  : 0.78 %
   VSS   Worstcase IR drop: 5.07e-03 V   Percentage drop  : 0.72 %

3. Own scripts
==============

==========================  =============================================
Script                      Result
==========================  =============================================
Scan shift (16 chains)      a pattern through every chain (lengths 135,
                            754 and 755); the copy with one scan input
                            tied low failed
SLVT share                  2.2% of 53,876 cells, limit 35%; the half-SLVT
                            netlist failed at 50.0%
Floorplan and scan targets  pass on the placed design (0 faults); the copy
                            with a turned macro failed (7 faults)
Four-state bench            11 runs of the bench in the simulator in four
                            states, no control output unknown after reset
==========================  =============================================

4. Notes
========

* The DRC check ran its deck on 76 of the 378 windows of the die, which the
  command draws; the other windows were not checked in this run. 82,840
  markers lie in 17 rules that stock blocks also break, which the command
  does not judge. Further draws are in section 5.
* The macros have no layout and no power model; LVS and DRC take them as
  their LEF pins, and paths through them are estimates with the 10% derate.
* The mutant check passed with the same one survivor of the control draw as
  run r06 (``cfw_snoop_tracker.sv:188``), which changes nothing at the ports
  (testbench notes, section 6).
* The size check reports 37,672 logic cells against a planned 96,000, twice
  the specification's 48,000 cells; the design is held to the
  specification's figure.
* The cost of the margin is 7.4 ps of setup at SS and 25 um2 of cells.

5. Further DRC draws
====================

The DRC check was run three more times on the layout of this run, each on its
own draw of windows (``signoff run signoff/cfw.toml --only drc --seed N``,
each with its own ``--out``, 4 cores each).

======  =========  ==========  =========================================
Seed    Windows    Verdict     Markers in rules not judged
======  =========  ==========  =========================================
none    76 of 378  pass, 0     82,840 in 17 rules
2       76 of 378  pass, 0     78,863 in 17 rules
3       76 of 378  pass, 0     80,158 in 15 rules
4       76 of 378  pass, 0     79,086 in 17 rules
======  =========  ==========  =========================================

The first row is the default draw of the full sign-off run. The draws may
overlap, and how many of the 378 windows they reached together was not
counted; the windows that no draw reached were not checked.
