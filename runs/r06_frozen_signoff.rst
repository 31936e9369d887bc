.. ===========================================================================
.. r06_frozen_signoff.rst : full pass to GDS and sign-off of the frozen RTL
.. ===========================================================================

===============================================
Run r06: the frozen RTL to GDS, full sign-off
===============================================

1. Run
======

Two RTL changes followed run r05, each with its reason:

* ``rtl/cfw_snoop_tracker.sv`` (commit caa64c2): the records of the I2 edge
  are held in flops and matched against the I2 tag in the I2-to-I3 cycle,
  with the same outcome as before. The reason was the placed timing of the
  flow's report: the path from the I1 port registers through the tag compare
  to the bank read was the worst placed path, at -67.1 ps. After the change
  the placed worst slack is +8.9 ps with no negative slack (this run's
  ``make place-report``).
* ``rtl/cfw_outbound.sv`` (commit e49ca40): the credit rule of the outbound
  unit now takes the fabric's spare credits at the start of a stream of
  denials (*Ambertide-CFW interface specification*, section 6.3). The reason
  was a failing test: the worst start of a denial stream lost one completion
  in the first case of ``review3`` (300 denials a cycle into a saturated,
  header-only fabric). With the change the case loses none and sends all 300
  error completions (*Ambertide-CFW design review*, R4 and section 3).

The RTL was then frozen at commit e49ca40, the freeze commit. A clean
checkout of commit 5a2e57d, which adds only tests and documents to it, was
built from synthesis to GDS and its views by ``make signoff`` (8 threads on
8 cores), which then ran the whole sign-off command with ``--record`` and the
project's own scripts. The layout stages took under five minutes together;
the sign-off run took 30 minutes and ended with ``SIGNOFF PASS``, 28 checks
passed and six not applicable. The ``lock`` check was not applicable in the
clean checkout, which lies outside the project's work area, so it has nothing
to compare with; ``signoff lock`` run in the work area on the same commit gave
``LOCK PASS``. The ``record`` check only writes the figures.

2. Results
==========

The figures of the sign-off run are given below, with those of run r05 for
comparison. They replace r05's rows in ``runs/signoff.csv``.

==============================  =========================  ====================
Figure                          r06                        r05
==============================  =========================  ====================
Synthesized cells               37,690, 11,455 registers   37,530, 11,414
Synthesized cell area           5,934.9 um2                5,915.0 um2
Final cells (no taps, fill)     53,581, 8,044.9 um2        53,950, 8,066.7 um2
Macros                          21, 12,499.9 um2           same
Die                             134.46 x 268.92 um,        same
                                36,159 um2
Core                            131.76 x 263.52 um,        same, 60.1%
                                34,721 um2, 60.0% used
Starting utilisation            53.09%                     53.04%
Placed setup, func, SS          +8.9 ps, TNS 0             -67.1 ps
Setup slack, func               +51.0 ps SS, +138.2 TT,    +32.7 SS, +131.0 TT,
                                +186.0 FF                  +181.9 FF
Hold slack, func and shift      +25.8 ps SS, +13.3 TT,     +25.0 SS, +15.0 TT,
                                +4.7 FF                    +6.4 FF
Setup slack, shift              +732.9 ps at SS            +692.4 ps
Power, workload run             63.5 mW (macros 39.1,      64.1 mW
                                clock 5.8, leakage 0.04)
Static drop                     VDD 0.78% (5.4 mV),        0.83%, 0.71%
                                VSS 0.74% (5.2 mV)
Signal wire                     783,315 um, 635,563 vias   796,920 um
Router markers, DRC             0, 0 (76 of 378 windows,   0, 0
                                section 4)
Clock skew, port skew           31.0 ps, 20.0 ps           --
(sign-off ``clocks``)
SLVT share                      3.9% of 53,581 cells       3.4%
Lines, branches covered         99.8%, 99.7%               99.8%, 99.7%
==============================  =========================  ====================

The flow's own report of the final layout (``make route-report``, own script
``flow/clock_report.tcl``) gave the clock figures below.

.. code-block:: text

   clock     corner   sinks    min_ps   mean_ps    max_ps   skew_ps port_off_ps over30  gated_ps   free_ps macro_off
   clk_core  slow     11318     342.8     353.9     376.3      33.5      22.4      0     353.5     354.8      24.2
   clk_core  fast     11318     202.9     215.1     228.2      25.2      13.1      0     214.5     216.7      13.4
   clk_reg   slow       137      76.9      78.3      79.3       2.3       0.0      0       0.0      78.3       0.0
   clk_reg   fast       137      46.1      47.7      48.9       2.8       0.0      0       0.0      47.7       0.0

   clock pin slew, worst at the loaded corners: 45.8 ps

Every port flop lies within 22.4 ps of its clock's mean arrival, against the
30 ps window. The tree builder's report of this build (``build/flow/cts.log``)
gives ``clk_core`` 11,318 sinks, 1,153 buffers, of which 919 leaf buffers,
latency 359.2 to 377.0 ps and skew 17.8 ps on placement parasitics, and
``clk_reg`` 137 sinks, 12 buffers, 82.2 to 83.8 ps.

The worst setup path at SS is a west input port register (+51.0 ps); the
tracker's paths, which set the placed figure, have +99.1 ps or more on the
routed layout. The worst hold path is at FF (+4.7 ps); the repair after
routing left it alone, since the flow's own figure there was +7.6 ps, above
its 3 ps margin.

The static drop was taken at the workload's power with the 275 ``VDD`` and
250 ``VSS`` feed points under the bumps:

.. code-block:: text

   VDD   Worstcase IR drop: 5.44e-03 V   Percentage drop  : 0.78 %
   VSS   Worstcase IR drop: 5.15e-03 V   Percentage drop  : 0.74 %

3. Own scripts
==============

The project's own scripts ran on the final netlist and layout and passed,
each with its bad input refused.

==========================  =============================================
Script                      Result
==========================  =============================================
Scan shift (16 chains)      a pattern through every chain, lengths 135
                            (``clk_reg``), 754 (nine chains) and 755 (six
                            chains); the copy with one scan input tied low
                            failed on one chain of 16
SLVT share                  3.9% of 53,581 cells, limit 35%; the half-SLVT
                            netlist failed at 50.0%
Floorplan and scan targets  pass on the placed design (0 faults); the copy
                            with a turned macro failed (7 faults)
Four-state bench            11 runs of the bench in the simulator in four
                            states, no control output unknown after reset
==========================  =============================================

4. Notes
========

* The DRC check ran its deck on 76 of the 378 windows of the die, which the
  command draws; the other windows were not checked in this run. 82,172
  markers lie in 17 rules that stock blocks also break, which the command
  does not judge. Three further draws of windows were run on the same layout
  with ``signoff run --only drc --seed N`` for N = 2, 3 and 4; all three
  passed, see section 5.
* The macros have no layout and no power model. LVS and DRC take them as
  their LEF pins, and their power is the specification's figure a macro.
* Paths through the macros are estimates, since their timing views are
  typical only and carry the 10% derate.
* The mutant check passed with one survivor of the control draw
  (``cfw_snoop_tracker.sv:188``), which changes nothing at the ports
  (testbench notes, section 6).
* The size check reports 37,672 logic cells against a planned 96,000. The
  locked figure is twice the specification's 48,000 cells, and the design is
  held to the specification's figure.
* The worst hold slack, +4.7 ps at FF, is thin for timing at the die's level,
  where a block's internal hold can read a few picoseconds worse than alone
  (*Ambertide-CFW integration notes*, section 3). Run r07 raised it to
  +10.6 ps with a larger hold margin in the flow.

5. Further DRC draws
====================

The DRC check was run three more times on the layout of this run, each on its
own draw of windows (``signoff run signoff/cfw.toml --only drc --seed N``,
each with its own ``--out``, 4 cores each). Each draw took about 30 minutes.

======  =========  ==========  =========================================
Seed    Windows    Verdict     Markers in rules not judged
======  =========  ==========  =========================================
none    76 of 378  pass, 0     82,172 in 17 rules
2       76 of 378  pass, 0     78,087 in 17 rules
3       76 of 378  pass, 0     79,660 in 15 rules
4       76 of 378  pass, 0     78,134 in 17 rules
======  =========  ==========  =========================================

The first row is the default draw of the full sign-off run.

The draws may overlap, and how many of the 378 windows they reached together
was not counted; the windows that no draw reached were not checked.
