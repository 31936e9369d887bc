.. ===========================================================================
.. r20_six_levels.rst : the six levels from one clean checkout
.. ===========================================================================

========================================================
Run r20: the six levels from one clean checkout
========================================================

1. Run
======

Run r20 built the six levels from a clean clone of commit 9a9a90b, outside
the work area, by ``make signoff`` with a bare environment. The layouts of
all six levels, the sign-off runs of ``cfw`` beside ``cfw_lp``, and then of
``cfw_eco``, ``cfw_t256`` and ``cfw_t256_spare`` alone, each with its own
scripts, passed in 103.4 minutes at a peak of 34.1 GB. The metal ECO's
sign-off then stopped at once:

.. code-block:: text

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/t256_metal/src/design.json
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/t256_metal/synth/cfw.v

Its make target built the ECO layout but not the patched sources and their
synthesis, which only CI's steps had made in the work area. Commit 8676597
adds them to the target and to the layout step of ``make signoff``. The
clone was brought to that commit and the remaining steps ran from there:
``make signoff-t256-metal`` alone with ten sessions, the check of the
released layouts with its bad input, and ``make handoff``, in 20.9 minutes
at a peak of 23.7 GB. The whole ``make signoff`` therefore did not run
uninterrupted in this run.

2. Verdicts
===========

Every level gave ``SIGNOFF PASS``. The wall time of each sign-off run and
the machine's peak memory in use are given below.

==================  ============================  =========  ========
Level               Verdict                       Wall time  Peak
==================  ============================  =========  ========
``cfw``             ``SIGNOFF PASS``, 28 checks   29.0 min   34.1 GB
``cfw_lp``          ``SIGNOFF PASS``, 29 checks   29.9 min   33.9 GB
``cfw_eco``         ``SIGNOFF PASS``, 29 checks   21.4 min   22.2 GB
``cfw_t256``        ``SIGNOFF PASS``, 29 checks   17.4 min   22.6 GB
``cfw_t256_spare``  ``SIGNOFF PASS``, 29 checks   19.2 min   22.0 GB
``cfw_t256_metal``  ``SIGNOFF PASS``, 29 checks   16.6 min   23.7 GB
==================  ============================  =========  ========

The first four levels gave exactly the figures of run r17, and their final
DEF and GDS hashed to runs r09, r11 and r17; the changed DEF was refused.
The own scripts of every level passed, with each bad input refused, among
them the spare base's floorplan check on the placed and final layouts
(43 clusters, farthest band cell 22.5 um from one), its port skew check
(15.0 ps at SS, a report at 31 ps refused), and the metal ECO's own check
(17 changed instances, 0.032%; a DEF with renamed nets refused at 79.32%),
its refused moved register, and its bench on release 1.2's RTL, which
stops on the old ``ID``. ``make handoff`` wrote 14 views for each of
releases 1.0 to 1.3. The spare base's and the metal ECO's final DEF and GDS
are the content hashes of ``runs/release_1.3_layouts.txt``, which the work
area's build matches.

3. The spare base and release 1.3 beside release 1.2
====================================================

The main figures are given below (release 1.2 from run r17, the same
layout).

=====================================  ===========  ===========  ===========
Figure                                 1.2          Spare base   1.3
=====================================  ===========  ===========  ===========
Setup at SS / TT / FF                  +23.1 /      +19.9 /      +18.7 /
                                       +115.4 /     +111.0 /     +110.2 /
                                       +163.4 ps    +159.5 ps    +159.8 ps
Hold at SS / FF                        +34.2 /      +36.5 /      +36.5 /
                                       +9.0 ps      +14.6 ps     +14.6 ps
Port registers, func, SS               42.8 ps      15.4 ps      15.4 ps
``clk_core`` arrival, SS / FF          380.9 /      379.0 /      379.0 /
                                       234.9 ps     233.7 ps     233.7 ps
Power at the workload                  51.15 mW     51.25 mW     51.25 mW
Static IR drop, VDD / VSS              0.92 /       0.94 /       0.94 /
                                       0.70%        0.70%        0.70%
Placed standard cells                  52,309       53,053       53,053
Hold buffers                           7,612        7,892        7,892
Spare cells                            --           688          688, 16 used
Nets routed again                      --           --           38
=====================================  ===========  ===========  ===========

The worst hold path of the spare base is functional
(``g_slot[2].u_decode.i2_slot[30]`` to ``g_slot[2].u_verdict.i3_slot[30]``),
and the worst port register ``u_outbound.beat_phase[0]``, 15.4 ps before
the mean. The metal ECO's worst setup path is a west input
(``fdi_rx_data[46]`` to ``i1_data[46]``), 1.2 ps under the base's, on a path
that it does not touch. Its ``rtl`` check rests 8 of 37,383 compare points
on random cycles, in ``u_tracker.i2_record_tag``, as for the derivative. The
spare cells draw 0.05 mW, and the block's own cells 18.15 mW against 1.2's
18.05 mW.

4. Not run
==========

No uninterrupted ``make signoff`` of all six levels was made in this run
(section 1). Flat timing of the block in a die was not run. After the run,
``make t256-metal-equivalence`` in the work area, on a final netlist equal
to this run's, proved it equal to the patched RTL (``EQUIVALENT``, exit 0).
