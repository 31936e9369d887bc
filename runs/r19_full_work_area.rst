.. ===========================================================================
.. r19_full_work_area.rst : whole sign-off of both new levels in the work area
.. ===========================================================================

========================================================================
Run r19: whole sign-off of the spare base and the metal ECO, work area
========================================================================

1. Run
======

Run r19 gave the spare base and the metal ECO each a whole sign-off run in
the work area, without ``--record``, before the uninterrupted run of all six
levels. The two runs judged two different bases, because the spare stage
changed between them (plan, section 10.2):

==========  ==========================================  ========  ===========
Run         Layout                                      Commit    Clusters
==========  ==========================================  ========  ===========
``spare``   spare base, port step by leaf at the tree   02d2671   35
``metal``   metal ECO on the base with the register     f132338   43
            lane and the tracker gaps
==========  ==========================================  ========  ===========

2. Results
==========

The main figures of both runs are given below.

==================================  ===============  ===============
Figure                              ``spare``        ``metal``
==================================  ===============  ===============
Verdict                             FAIL             FAIL
Checks passed                       30               29
Failed                              ``record``       ``electrical``,
                                                     ``record``
Setup at SS                         +22.2 ps         +20.0 ps
Hold at FF                          +15.3 ps         +15.0 ps
Port registers, func, SS            16.2 ps          15.3 ps
``port_skew_ns`` (both modes)       21.6 ps          21.4 ps
Power at the workload               51.08 mW         51.24 mW
Static IR drop (worst rail)         0.89%            0.94%
Placed cells                        53,753           53,032
==================================  ===============  ===============

The ``record`` check of both levels failed because ``runs/signoff.csv`` had
no row for them yet; the uninterrupted run writes them with ``--record``.
Every other check of the spare base passed, ``equiv``, ``rtl``,
``structure``, ``lvs`` and ``drc`` among them with the spare cells'
unconnected outputs and their tie cells, and ``frozen`` against release
1.2's ports, pins, pin order and outline. The metal ECO passed ``frozen``
with ``placement`` and ``base_layers`` against its base, ``equiv`` and
``rtl`` against the patched RTL (8 of 37,383 compare points rest on 20,000
random cycles, in ``u_tracker.i2_record_tag``, none in the change), and
``gatesim``, whose ``reset_core`` run reads the new ``ID``.

3. The slew fault
=================

The metal ECO's ``electrical`` check failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 166 s
           fail slew/func/SS: 1 pins over; worst hold19325/A 0.3302 ns (at most 0.32)

``hold19325`` hangs on ``net5580``, a tracker write-data net that the ECO
does not touch, and the base alone gave the same fault
(``--only electrical``). The flow repairs slew to 10% under the limit, and
sign-off's extraction read this net more than 10% higher. The spare base now
repairs its routed layout to 20% under the limit (commit 9a9a90b), which
added 21 buffers in the last repair and left every earlier stage as it was
(the routed DEF before the repair is unchanged). On that base, the partial
runs ``--only electrical,slack`` of the spare base and
``--only electrical,slack,frozen,goals`` of the metal ECO passed
``electrical``, ``slack`` and ``frozen`` (setup +19.9 and +18.7 ps at SS,
hold +14.6 ps at FF, 0% of cells changed); their ``goals`` items that need
figures of other checks were not measured there.
