.. ===========================================================================
.. r05_full_signoff.rst : full pass to GDS and sign-off
.. ===========================================================================

====================================
Run r05: full pass to GDS, sign-off
====================================

1. Run
======

The RTL of commit 00744ea (``TRACKER_TAGS`` 384) was built from synthesis to
GDS in one pass with ``make finish views macro-views`` (6 threads), and the
whole sign-off command was then run on it with
``signoff run signoff/cfw.toml --record``, followed by ``make own-checks``.
The layout stages took about 7 minutes together, of which detailed routing
took 161 s. The sign-off run took 40 minutes and ended with ``SIGNOFF PASS``,
29 checks passed and five not applicable.

2. Results
==========

The figures of the sign-off run are given below. They are also the first row
set of ``runs/signoff.csv``.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Synthesized cells               37,530, of which 11,414 registers
Final cells (no taps, fill)     53,950, 8,066.7 um2
Macros                          21, 12,499.9 um2
Die                             134.46 x 268.92 um, 36,159 um2
Core                            131.76 x 263.52 um, 34,721 um2, 60.1% used
Setup slack, func               +32.7 ps at SS, +131.0 ps at TT, +181.9 ps
                                at FF
Hold slack, func and shift      +25.0 ps at SS, +15.0 ps at TT, +6.4 ps at FF
Setup slack, shift              +692.4 ps at SS
Power, workload run             64.1 mW (macros 39.1, clock 6.3, leakage 0.04)
Static drop                     VDD 0.83% (5.8 mV), VSS 0.71% (5.0 mV)
Signal wire                     796,920 um on M2 to M7, 644,610 vias
Router markers, DRC             0, 0 (76 of 378 windows, see section 4)
SLVT share                      3.4% of 53,950 cells
==============================  ==============================================

The clock report of the routed layout (``make route-report``, own script
``flow/clock_report.tcl``) gave the figures below.

.. code-block:: text

   clock     corner   sinks    min_ps   mean_ps    max_ps   skew_ps port_off_ps over30
   clk_core  slow     11277     332.1     345.4     364.4      32.3      14.5      0
   clk_core  fast     11277     196.2     206.9     221.3      25.1      14.4      0
   clk_reg   slow       137      79.4      80.5      81.1       1.7       0.0      0
   clk_reg   fast       137      47.7      48.7      49.4       1.7       0.0      0

   clock pin slew, worst at the loaded corners: 37.8 ps

Every port flop lies within 14.5 ps of its clock's mean arrival, against the
30 ps window. The worst setup path at SS is an I1 port register fed from
``fdi_rx_data`` (+29.9 ps in the flow's report). The worst hold path is at
FF (+6.4 ps).

The static drop was taken at the workload's power with the 275 ``VDD`` and
250 ``VSS`` feed points under the bumps:

.. code-block:: text

   Net VDD   Worstcase IR drop: 5.80e-03 V   Percentage drop  : 0.83 %
   Net VSS   Worstcase IR drop: 4.97e-03 V   Percentage drop  : 0.71 %

3. Own scripts
==============

The project's own scripts ran on the final netlist and layout and passed,
each with its bad input refused.

==========================  =============================================
Script                      Result
==========================  =============================================
Scan shift (16 chains)      256 bits through every chain, lengths 135 to
                            753; the copy with one scan input tied low
                            failed on chain 8
SLVT share                  3.4%, limit 35%; the half-SLVT netlist failed
Floorplan and scan targets  pass on the placed design; the copy with a
                            turned macro failed
Four-state bench            11 runs of the bench in the simulator in four
                            states, no control output unknown after reset
==========================  =============================================

4. Notes
========

* The DRC check ran its deck on 76 of the 378 windows of the die, which the
  command draws; the other windows were not checked in this run. 82,666
  markers lie in 15 rules that stock blocks also break, which the command does
  not judge.
* The macros have no layout and no power model. LVS and DRC take them as
  their LEF pins, and their power is the specification's figure a macro.
* Paths through the macros are estimates, since their timing views are
  typical only and carry the 10% derate.
* The mutant check passed with one survivor of the control draw
  (``cfw_snoop_tracker.sv:187``), which changes nothing at the ports
  (testbench notes, section 6).
* The size check reports 37,512 logic cells against a planned 96,000. The
  locked figure is twice the specification's 48,000 cells, and the design is
  held to the specification's figure.
